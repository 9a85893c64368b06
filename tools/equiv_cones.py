#!/usr/bin/env python3
"""Combinational cones of two netlists proved equal output by output with eqcheck."""

import argparse
import json
import os
import shutil
import subprocess
import sys

THREADS = 4


def write_job(folder, libs, top, budget, outputs):
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        f"threads: {THREADS}",
        f"budget_wall_s: {budget}",
        f"max_reported_differences: {max(16, len(outputs))}",
        "report_json: equiv.json",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


def compared_all(report, count):
    """Every output of both netlists is a compare point, and no point was left out."""
    comparison = report.get("comparison") or {}
    if comparison.get("compare_points_compared") != count:
        return False
    for design in report.get("designs") or []:
        points = design.get("compare_points") or {}
        if points.get("top_outputs") != count or points.get("common") != count or points.get("one_sided"):
            return False
        if any((points.get("skipped") or {"": 1}).values()):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True, help="Verilog of the reference cones")
    parser.add_argument("--candidate", required=True, help="Verilog of the cones to check")
    parser.add_argument("--outputs", required=True,
                        help="file of the outputs that pair the cones, one name a line, the same in both")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--work", required=True, help="folder for the job, emptied first")
    parser.add_argument("--top", default="cones", help="module name in both netlists")
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget of the proof in seconds")
    parser.add_argument("--tool", default="eqcheck", help="eqcheck executable")
    arguments = parser.parse_args()
    if arguments.budget < 1:
        sys.exit("equiv_cones: the budget must be one second or more")

    with open(arguments.outputs) as text:
        outputs = [line.strip() for line in text if line.strip()]
    if len(set(outputs)) != len(outputs):
        sys.exit("equiv_cones: an output is listed twice")

    # eqcheck refuses paths through symbolic links and inputs in its own folder
    folder = os.path.realpath(arguments.work)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    shutil.copyfile(arguments.golden, os.path.join(folder, "in", "golden.v"))
    shutil.copyfile(arguments.candidate, os.path.join(folder, "in", "candidate.v"))
    libs = [os.path.realpath(lib) for lib in arguments.libs.split()]
    write_job(folder, libs, arguments.top, arguments.budget, outputs)

    command = [arguments.tool, "--config", "job.yaml"]
    try:
        with open(os.path.join(folder, "equiv.log"), "w") as log:
            code = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=arguments.budget + 300).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        code = None
        print(f"equiv_cones: {' '.join(command)} did not finish: {error}", file=sys.stderr)

    report = {}
    try:
        with open(os.path.join(folder, "equiv.json")) as text:
            report = json.load(text)
    except (OSError, ValueError):
        pass
    verdict = report.get("verdict", "no report")

    # Only exit 0 with every output compared is a proof; exit 1 names the outputs that differ
    differing = set()
    if code == 0 and verdict == "EQUIVALENT" and compared_all(report, len(outputs)):
        proved = set(outputs)
    else:
        proved = set()
        if code == 1 and verdict == "NOT-EQUIVALENT":
            for difference in (report.get("comparison") or {}).get("differences") or []:
                differing.update(name for name in (difference.get("golden"), difference.get("candidate"))
                                 if name in outputs)
        print(f"equiv_cones: {arguments.tool} exit {code}, {verdict}: {report.get('why', '')} "
              f"(job {folder})", file=sys.stderr)

    for output in outputs:
        state = "proved" if output in proved else "differs" if output in differing else "unproved"
        print(f"{state} {output}")
    if len(proved) == len(outputs):
        return 0
    return 1 if differing else 2


if __name__ == "__main__":
    sys.exit(main())
