# Checks a hand-off GDS against the DEF it was streamed from (KLayout)
#   klayout -zz -r check_gds.py -rd gds=GDS -rd top=CELL -rd layout_def=DEF [-rd blocks="NAME=DEF ..."]
#     [-rd abstract="NAME ..."]

import os
import sys

import pya

# Shared DEF reader, without leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_view import ViewError, read_def  # noqa: E402


def placed(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + (instance.na * instance.nb if instance.is_regular_array() else 1)
    return counts


def compare(cell, def_path):
    facts = read_def(def_path)
    if not facts["placed"]:
        raise ViewError(f"{def_path} places no instance")
    counts = placed(cell)
    for master, wanted in sorted(facts["placed"].items()):
        if counts.get(master, 0) != wanted:
            raise ViewError(f"cell {cell.name} of {gds} holds {counts.get(master, 0)} instances of {master}, "
                            f"{def_path} places {wanted}")
    return sum(facts["placed"].values())


try:
    layout = pya.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise ViewError(f"{gds} can't be read: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise ViewError(f"{gds} has the top cells {tops}, not {top} alone")
    top_cell = layout.cell(top)
    report = [f"{top} with {compare(top_cell, layout_def)} instances"]

    # Hardened blocks are their own layout, merged in whole
    for entry in globals().get("blocks", "").split():
        name, block_def = entry.split("=", 1)
        block = layout.cell(name)
        if block is None or block.is_empty() or block.bbox().empty():
            raise ViewError(f"{gds} has no layout for the block {name}")
        report.append(f"{name} with {compare(block, block_def)} instances")

    # Macros that come as abstracts stay empty, every other cell has a layout
    abstracts = globals().get("abstract", "").split()
    empty = [layout.cell(index).name for index in top_cell.called_cells()
             if layout.cell(index).is_empty() and layout.cell(index).name not in abstracts]
    if empty:
        raise ViewError(f"{gds}: {len(empty)} cells have no layout, such as {sorted(empty)[:3]}")
    print(f"view gds: {gds}: {', '.join(report)}")
except ViewError as error:
    print(f"FAIL view gds: {error}", file=sys.stderr)
    sys.exit(1)
