#!/usr/bin/env python3
"""Writes a damaged copy of a placed tile DEF, which the floorplan check must reject.

Two faults are put in: the first ray output pin moves two M4 tracks up, off the track of its
west twin, and a VDD strap is drawn across the north clock corridor on M6.
"""
import re
import sys


def main(source, target):
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # Pin off its twin's track
    pin = re.compile(r"(- ray_out\[0\] .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pin.search(text)
    if not match:
        sys.exit("no ray_out[0] pin in " + source)
    moved = int(match.group(3)) + round(2 * 0.048 * units)
    text = text[:match.start(3)] + str(moved) + text[match.end(3):]

    # Supply strap through the corridor
    y = die[3] - round(2.0 * units)
    width = round(0.288 * units)
    strap = f"\n      + ROUTED M6 {width} + SHAPE STRIPE ( {die[0]} {y} ) ( {die[2]} {y} )"
    header = re.compile(r"- VDD \( PIN VDD \).*?\+ USE POWER")
    match = header.search(text, text.index("\nSPECIALNETS"))
    if not match:
        sys.exit("no VDD special net in " + source)
    text = text[:match.end()] + strap + text[match.end():]

    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
