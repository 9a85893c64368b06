#!/usr/bin/env python3
"""Compares the port lines of two bench runs that had port_trace.sv bound into the top.

Usage: python3 tests/mutants/compare_traces.py ORIGINAL.log CHANGED.log
"""
import re
import sys


def read(path):
    text = open(path, errors="replace").read()
    ports = [line for line in text.splitlines() if line.startswith("PORT ")]
    hits = [(int(cycle), record) for cycle, record in re.findall(r"^PORT (\d+) hit (\w+)$", text, re.M)]
    verdict = "BENCH FAIL" if "BENCH FAIL" in text else "BENCH PASS" if "BENCH PASS" in text else "no verdict"
    return ports, hits, verdict


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    original, changed = read(sys.argv[1]), read(sys.argv[2])
    if not original[0] or not changed[0]:
        sys.exit("compare_traces: a log has no PORT lines; was port_trace.sv compiled in?")

    differ = next((index for index, pair in enumerate(zip(original[0], changed[0])) if pair[0] != pair[1]), None)
    if differ is None and len(original[0]) != len(changed[0]):
        differ = min(len(original[0]), len(changed[0]))
    if differ is None:
        ports = "identical in every cycle"
    else:
        line = (original[0] + [""])[differ] or changed[0][differ]
        ports = f"first difference at cycle {line.split()[1]}"

    if [record for _, record in original[1]] == [record for _, record in changed[1]]:
        delays = [late - early for (early, _), (late, _) in zip(original[1], changed[1])]
        hits = (f"same {len(delays)} records in the same order, {sum(delay != 0 for delay in delays)} moved, "
                f"delay {min(delays, default=0)} to {max(delays, default=0)} cycles")
    else:
        hits = f"records differ ({len(original[1])} and {len(changed[1])})"

    print(f"{original[2]} / {changed[2]}; ports {ports}; hits {hits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
