#!/usr/bin/env python3
"""Copies the routed tie nets of the scratch session's DEF into the placed DEF, whose other nets
keep their released wiring."""

import argparse
import re
import sys


def nets_section(text, path):
    found = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not found:
        sys.exit(f"splice: {path} has no NETS section")
    return found


def net_entries(section):
    """Entries of a NETS section by net name, each from its '- name' line to its closing ';'."""
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\n", section, re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed spares, tie nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the tie nets routed")
    parser.add_argument("--prefix", required=True, help="name prefix of the tie nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    placed = open(arguments.placed).read()
    routed = open(arguments.routed).read()
    placed_match = nets_section(placed, arguments.placed)
    placed_entries, order = net_entries(placed_match.group(1))
    routed_entries, _ = net_entries(nets_section(routed, arguments.routed).group(1))

    ties = [name for name in order if name.startswith(arguments.prefix)]
    if not ties:
        sys.exit(f"splice: {arguments.placed} has no net that starts with {arguments.prefix}")
    for name in ties:
        entry = routed_entries.get(name)
        if entry is None or "+ ROUTED" not in entry:
            sys.exit(f"splice: tie net {name} has no routing in {arguments.routed}")
        if sorted(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0])) != \
                sorted(re.findall(r"\( \S+ \S+ \)", placed_entries[name].split("+")[0])):
            sys.exit(f"splice: tie net {name} connects other pins in the two files")
        placed_entries[name] = entry

    section = "".join(placed_entries[name] for name in order)
    start, end = placed_match.span(1)
    with open(arguments.out, "w") as out:
        out.write(placed[:start] + section + placed[end:])
    print(f"splice: {len(ties)} tie nets routed into {arguments.out}, {len(order) - len(ties)} nets as placed")


if __name__ == "__main__":
    main()
