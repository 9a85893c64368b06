# GDS of a routed block from its DEF, the platform's layer map and the cells' GDS (KLayout)
#   klayout -zz -r stream_gds.py -rd def_path=D -rd top_name=T -rd tech_file=LYT -rd lef_paths="LEF..." -rd cell_gds="GDS..." -rd out_path=GDS

import re
import sys

import pya

# The technology file names its LEF relative to the DEF's folder, so the stream takes absolute
# paths in its place; otherwise the vias would vanish with only a warning. The cells' LEF gives
# each macro its size, without which every flipped row would land one row height off.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"stream: {def_path} has no cell {top_name}")

# Cells come from their own GDS, so the abstracts made from the DEF are emptied first
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells, such as {sorted(empty)[:5]}")

# Pin shapes are drawn on the pin purpose alone; a copy on the drawing purpose makes them metal
# for the decks and for the top's wires that end on them.
pin_datatype = options.lefdef_config.pins_datatype
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype or not re.match(r"M\d\.PIN$", info.name):
        continue
    pin_layer = layout.layer(info)
    drawing = layout.layer(pya.LayerInfo(info.layer, 0))
    top_cell.shapes(drawing).insert(top_cell.shapes(pin_layer))

# Only the top's tree goes into the stream
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top_cell)
stream.write(out_path)
print(f"stream: wrote {out_path}")
