# Picture of the release 1.3 fix: the top's west end with the standard cells in grey, the SRAMs in
# green, free spares in red, the spares that the fix takes in yellow, the registers it changes in
# white and the wires of the nets it routes in cyan, drawn from the DEF and the LEF's sizes.
# Run in KLayout: klayout -zz -r picture.py -rd def_path=... -rd lefs='...' -rd nets=FILE
#   -rd window='X0 Y0 X1 Y1' -rd registers='NAME ...' -rd out=PNG -rd pixels=WIDTH

import re

import pya

sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_path).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
fixed = {line.strip() for line in open(nets) if line.strip() and not line.startswith("#")}
changed = set(registers.split())

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
names = ["window", "cells", "blocks", "spares", "taken", "registers", "wires"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
x0, y0, x1, y1 = (float(value) for value in window.split())
view_box = pya.DBox(x0, y0, x1, y1)
top.shapes(layers["window"]).insert(view_box)

# Cells
# A spare is taken when one of the fix's new nets reaches it.
taken = set(re.findall(r"\( (spare_\S+) Y \)", "".join(
    entry for entry in re.findall(r"^\s*- status_fix_.*?;\n", nets_section, re.M | re.S))))
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.M)
counts = {"taken": 0, "registers": 0}
for name, master, x, y, orient in placed.findall(components):
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    box = pya.DBox(x, y, x + width, y + height)
    if not box.overlaps(view_box):
        continue
    plain = name.replace("\\", "")
    if plain in taken:
        top.shapes(layers["taken"]).insert(box.enlarged(0.3, 0.3))
        counts["taken"] += 1
    elif plain.startswith("spare_"):
        top.shapes(layers["spares"]).insert(box)
    elif plain in changed:
        top.shapes(layers["registers"]).insert(box.enlarged(0.3, 0.3))
        counts["registers"] += 1
    elif height > 1.0:
        top.shapes(layers["blocks"]).insert(box)
    else:
        top.shapes(layers["cells"]).insert(box)

# Wires of the routed nets, as straight segments between two points
segments = 0
for name, body in re.findall(r"^\s*- (\S+) (.*?);\n", nets_section, re.M | re.S):
    if name.replace("\\", "") not in fixed:
        continue
    for ax, ay, bx, by in re.findall(r"(?:ROUTED|NEW) M\d+ \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", body):
        ax, ay = float(ax) / units, float(ay) / units
        bx = ax if bx == "*" else float(bx) / units
        by = ay if by == "*" else float(by) / units
        top.shapes(layers["wires"]).insert(pya.DPath([pya.DPoint(ax, ay), pya.DPoint(bx, by)], 0.25))
        segments += 1

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("picture"), index)
styles = {"window": (0x808080, False), "cells": (0x5a5a5a, True), "blocks": (0x2e8b57, True),
          "spares": (0xff2020, True), "taken": (0xffd700, True), "registers": (0xffffff, True),
          "wires": (0x00e5ff, True)}
for name, (colour, filled) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_box(view_box)
picture_width = int(pixels)
view.save_image(out, picture_width, int(picture_width * (y1 - y0) / (x1 - x0)))
print(f"picture: {counts['taken']} taken spares, {counts['registers']} changed registers and "
      f"{segments} wire segments drawn into {out}")
