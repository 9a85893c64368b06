#!/usr/bin/env python3
"""Compares the timing tables of two Liberty views of one cell, arc by arc, and reports the
largest change against a tolerance of a share or an absolute amount, whichever is larger."""

import argparse
import re
import sys


def groups(text, kind):
    """(name, body) of each group of a kind, its braces matched."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\"\s)]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else ""


TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def arcs(path):
    """{(pin, related pin, timing type, sense, table): values} of a view."""
    text = open(path).read()
    result = {}
    for pin, pin_body in groups(text, "pin"):
        for _, timing in groups(pin_body, "timing"):
            key = (pin, attribute(timing, "related_pin"), attribute(timing, "timing_type"),
                   attribute(timing, "timing_sense"))
            for table in TABLES:
                for _, table_body in groups(timing, table):
                    values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                    if values:
                        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))]
                        result[key + (table,)] = numbers
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--percent", type=float, default=1.0)
    parser.add_argument("--absolute", type=float, default=0.5, help="in the views' time unit")
    arguments = parser.parse_args()

    before, after = arcs(arguments.before), arcs(arguments.after)
    if not before or not after:
        sys.exit(f"compare views: no timing table read from {arguments.before if not before else arguments.after}")
    missing = sorted(set(before) ^ set(after))
    worst = (0.0, None, 0.0, 0.0)
    beyond = 0
    compared = 0
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            missing.append(key)
            continue
        for old, new in zip(before[key], after[key]):
            compared += 1
            change = abs(new - old)
            allowed = max(arguments.absolute, abs(old) * arguments.percent / 100)
            if change > allowed:
                beyond += 1
            if change > worst[0]:
                worst = (change, key, old, new)
    print(f"compare views: {len(set(before) & set(after))} tables, {compared} values compared")
    if worst[1]:
        pin, related, kind, sense, table = worst[1]
        print(f"compare views: largest change {worst[0]:.3f} ({worst[2]:.3f} to {worst[3]:.3f}) in {table} "
              f"of {related} to {pin} ({kind or 'combinational'})")
    print(f"compare views: {beyond} values beyond {arguments.percent}% or {arguments.absolute}, "
          f"{len(missing)} arcs in one view only")
    sys.exit(1 if beyond or missing else 0)


if __name__ == "__main__":
    main()
