#!/usr/bin/env python3
"""Copies the nets that the release 1.3 fix routed from the scratch session's DEF into the rewired
DEF, whose other nets keep their released wiring."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from splice_def import net_entries, nets_section  # noqa: E402


def pins(entry):
    return sorted(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rewired", required=True, help="DEF of the rewired layout")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the nets routed")
    parser.add_argument("--nets", required=True, help="list of the nets to copy, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"splice: {arguments.nets} names no net")
    rewired = open(arguments.rewired).read()
    rewired_match = nets_section(rewired, arguments.rewired)
    rewired_entries, order = net_entries(rewired_match.group(1))
    routed_entries, _ = net_entries(nets_section(open(arguments.routed).read(), arguments.routed).group(1))

    # DEF escapes the brackets of bus names
    escaped = {re.sub(r"([\[\]])", r"\\\1", name): name for name in names}
    copied = 0
    for name in escaped:
        if name not in rewired_entries:
            sys.exit(f"splice: {escaped[name]} is not a net of {arguments.rewired}")
        entry = routed_entries.get(name)
        if entry is None:
            sys.exit(f"splice: {escaped[name]} is not a net of {arguments.routed}")
        if pins(entry) != pins(rewired_entries[name]):
            sys.exit(f"splice: {escaped[name]} connects other pins in the two files")
        if "+ ROUTED" in entry:
            copied += 1
        elif len(pins(entry)) > 1:
            sys.exit(f"splice: {escaped[name]} has no routing in {arguments.routed}")
        rewired_entries[name] = entry

    section = "".join(rewired_entries[name] for name in order)
    start, end = rewired_match.span(1)
    with open(arguments.out, "w") as out:
        out.write(rewired[:start] + section + rewired[end:])
    print(f"splice: {copied} nets routed into {arguments.out}, {len(order) - len(names)} nets as released")


if __name__ == "__main__":
    main()
