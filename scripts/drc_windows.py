"""Windows that sign-off's DRC drew in one or more runs, and the part of the die they cover.

Each window GDS of a run is clipped from the die with a halo around its window. The window is
found from the layer whose shapes fill the clip most closely, and counted on the grid of the die's
columns and rows of about 10 um. Used for the DRC seed record of the top.
"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

DIE_LAYER = 235
CLIP_LIMIT_UM = 12.0


def window_cell(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if layout.get_info(index).layer == DIE_LAYER:
            die = box
        elif not box.empty() and box.width() <= CLIP_LIMIT_UM and box.height() <= CLIP_LIMIT_UM:
            boxes.append(box)
    if die is None or not boxes:
        raise ValueError(f"{path}: no die boundary or no clipped layer")
    clip = max(boxes, key=lambda box: box.width() * box.height())
    centre = clip.center()
    column = int(centre.x // (die.width() / columns))
    row = int(centre.y // (die.height() / rows))
    return column, row


def run_windows(folder, columns, rows):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        raise ValueError(f"{folder}: no window GDS under drc/")
    found = set()
    for path in paths:
        cell = window_cell(path, columns, rows)
        if cell in found:
            raise ValueError(f"{path}: window {cell} drawn twice in one run")
        found.add(cell)
    return found


def run_markers(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"].get("drc")
    if not check:
        raise ValueError(f"{folder}: report has no drc check")
    figures = check.get("figures", {})
    return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc check")
    parser.add_argument("--columns", type=int, default=52)
    parser.add_argument("--rows", type=int, default=15)
    args = parser.parse_args()

    total = args.columns * args.rows
    covered = set()
    print(f"{'run':<40} {'status':<6} {'windows':>7} {'new':>5} {'covered':>7} {'markers':>7} {'stock':>8}")
    for folder in args.runs:
        status, markers, stock = run_markers(folder)
        windows = run_windows(folder, args.columns, args.rows)
        new = windows - covered
        covered |= windows
        print(f"{os.path.basename(folder.rstrip('/')):<40} {status:<6} {len(windows):>7} {len(new):>5} "
              f"{len(covered):>7} {markers:>7} {stock:>8}")
    print(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
    missing = sorted(set((c, r) for c in range(args.columns) for r in range(args.rows)) - covered)
    for row in range(args.rows - 1, -1, -1):
        line = "".join("#" if (column, row) in covered else "." for column in range(args.columns))
        print(f"row {row:>2} {line}")
    return 0 if not missing else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(2)
