# GDS of the top from its DEF, the cells' GDS and the hardened tile's GDS (KLayout)
#   klayout -zz -r merge_gds.py -rd layout_def=D -rd top=T -rd tech=LYT -rd lefs="LEF..." -rd cells="GDS..."
#     -rd blocks="NAME=GDS ..." -rd abstract="NAME ..." -rd out=GDS

import re
import sys

import pya

# The technology file names its LEF relative to the DEF's folder, so the stream takes absolute
# paths in its place. The cells' and blocks' LEF give each macro its size, without which every
# flipped cell would land one row height off and every mirrored SRAM one width off.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge: {layout_def} has no cell {top}")

# Cells come from their own GDS, so the abstracts made from the DEF are emptied first
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Hardened blocks
# A block's GDS also holds the standard cells and vias that the top has already, so those are
# skipped, and the block's own cell takes the place of its emptied abstract.
keep = pya.LoadLayoutOptions()
keep.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for entry in blocks.split():
    name, path = entry.split("=", 1)
    placeholder = layout.cell(name)
    if placeholder is None:
        continue
    placeholder.name = f"{name}_abstract"
    layout.read(path, keep)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"merge: {path} has no cell {name}")
    for instance in list(top_cell.each_inst()):
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = block.cell_index()
    layout.delete_cell(placeholder.cell_index())

# Only the macros that come as abstracts may stay empty
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and cell.name not in abstract.split():
        empty.append(cell.name)
if empty:
    sys.exit(f"merge: no layout for {len(empty)} cells, such as {sorted(empty)[:5]}")

# Pin shapes are drawn on the pin purpose alone; a copy on the drawing purpose makes them metal
pin_datatype = options.lefdef_config.pins_datatype
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype or not re.match(r"M\d\.PIN$", info.name):
        continue
    pin_layer = layout.layer(info)
    drawing = layout.layer(pya.LayerInfo(info.layer, 0))
    top_cell.shapes(drawing).insert(top_cell.shapes(pin_layer))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)
stream.write(out)
print(f"merge: wrote {out}")
