# Takes the pin shapes out of the same layer's obstructions in a block's abstract (KLayout)
#   klayout -zz -r open_pins.py -rd lef_in=IN.lef -rd lef_out=OUT.lef -rd clearance=UM
#
# The abstract writer merges the wires that reach each edge pin into one obstruction along the
# edge, over the pins too, so a wire of the level above ends inside an obstruction. Each pin gets
# a clear pocket of the given margin on its own layer; the metal hidden there is the pin's own
# stub or wire that the block's router already kept clear of the pin.

import re
import pya

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
UNIT = 1000

def box(match):
    x1, y1, x2, y2 = (round(float(value) * UNIT) for value in match.groups()[1:])
    return pya.Box(x1, y1, x2, y2)

lines = open(lef_in).read().splitlines()

# Pin shapes by layer
pins = {}
layer = None
pin_name = None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin_name = words[1]
    elif words == ["END", pin_name]:
        pin_name = None
    found = LAYER.match(line)
    if found:
        layer = found.group(1)
    rect = RECT.match(line)
    if rect and pin_name:
        pins.setdefault(layer, pya.Region()).insert(box(rect))

# The obstructions, less the pins and their margin on each layer
margin = round(float(clearance) * UNIT)
pockets = {name: region.sized(margin) for name, region in pins.items()}
output = []
in_obs = False
layer = None
opened = 0
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
    elif in_obs and stripped == "END":
        in_obs = False
    found = LAYER.match(line)
    if found:
        layer = found.group(1)
    rect = RECT.match(line)
    if not (in_obs and rect and layer in pins):
        output.append(line)
        continue
    rest = pya.Region(box(rect)) - pockets[layer]
    if rest.area() != box(rect).area():
        opened += 1
    for polygon in rest.each():
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            part = piece.bbox()
            output.append(f"{rect.group(1)}RECT  {part.left / UNIT:g} {part.bottom / UNIT:g} "
                          f"{part.right / UNIT:g} {part.top / UNIT:g} ;")

open(lef_out, "w").write("\n".join(output) + "\n")
print(f"open_pins: {opened} obstructions cut around {sum(region.count() for region in pins.values())} pin shapes")
