# Picture of a level with its spare cells: the die, the standard cells in grey, blocks in green and
# the spares and their tie cells in red, drawn from the DEF's components and the LEF's sizes.
# Run in KLayout: klayout -zz -r picture.py -rd def_path=... -rd lefs='...' -rd prefix=spare_
#   -rd out=PNG -rd pixels=WIDTH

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
die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cells", "blocks", "spares"], 1)}
top.shapes(layers["die"]).insert(pya.DBox(*die))

placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.M)
spares = 0
for name, master, x, y, orient in placed.findall(components):
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    box = pya.DBox(x, y, x + width, y + height)
    if name.startswith(prefix):
        top.shapes(layers["spares"]).insert(box.enlarged(0.6, 0.6))
        spares += 1
    elif height > 1.0:
        top.shapes(layers["blocks"]).insert(box)
    else:
        top.shapes(layers["cells"]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("picture"), index)
styles = {"die": (0x808080, False), "cells": (0x5a5a5a, True), "blocks": (0x2e8b57, True), "spares": (0xff2020, True)}
for name, (colour, filled) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
picture_width = int(pixels)
picture_height = int(picture_width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, picture_width, max(picture_height, 40))
print(f"picture: {spares} spare cells drawn into {out}")
