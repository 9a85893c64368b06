#!/usr/bin/env python3
"""Formal checks of the mutants that no test at the ports can tell apart.

Usage, from the repository root: python3 tests/mutants/prove.py [--work DIR] [CASE ...]
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
GATE = "ICGx1_ASAP7_75t_R"
CUT = ["tile_shear", "tile_edge", "tile_distance"]
TILE_FILES = ["rtl/tiu_pkg.sv", "rtl/common/clock_gate.sv", "rtl/tile/tile_shear.sv", "rtl/tile/tile_edge.sv",
              "rtl/tile/tile_seed.sv", "rtl/tile/tile_reciprocal.sv", "rtl/tile/tile_distance.sv",
              "rtl/tile/tile_merge.sv", "rtl/tile/tile_links.sv", "rtl/tile/tiu_tile.sv"]

# name: (patch, model, harness defines, expected outcome)
CASES = {
    "load_valid_reset": ("load_valid_reset.patch", "links", ["IN_EDGE_RESET"], "proved"),
    "load_valid_reset.open_edge": ("load_valid_reset.patch", "links", [], "differs"),
    "pass_start_reset": ("pass_start_reset.patch", "links", ["IN_EDGE_RESET"], "proved"),
    "pass_start_reset.open_edge": ("pass_start_reset.patch", "links", [], "differs"),
    "pass_start_reset_value": ("pass_start_reset_value.patch", "links", ["PASS_ORDER"], "proved"),
    "pass_start_reset_value.any_order": ("pass_start_reset_value.patch", "links", [], "differs"),
    "pass_start_reset_value.every_cycle": ("pass_start_reset_value.patch", "links", ["PASS_ORDER", "EVERY_CYCLE"], "differs"),
    "hit_gate_test_pin": ("hit_gate_test_pin.patch", "tile", [], "proved"),
    "hit_gate_test_pin.every_cycle": ("hit_gate_test_pin.patch", "tile", ["EVERY_CYCLE"], "differs"),
    "stage_valid_reset": ("stage_valid_reset.patch", "tile", ["VALID_ONLY", "LONG_RESET"], "proved"),
    "stage_valid_reset.short_reset": ("stage_valid_reset.patch", "tile", ["VALID_ONLY"], "differs"),
    "scan_return_inverted": ("scan_return_inverted.patch", "row", ["TILES=10"], "proved"),
    "scan_return_inverted.odd_row": ("scan_return_inverted.patch", "row", ["TILES=9"], "differs"),
    # faults that the bench catches, which each harness must show under all its conditions
    "load_pass_inverted": ("load_pass_inverted.patch", "links", ["IN_EDGE_RESET", "PASS_ORDER"], "differs"),
    "vertex_select_stuck": ("vertex_select_stuck.patch", "tile", ["LONG_RESET", "IN_EDGE_RESET", "PASS_ORDER"], "differs"),
}

MODELS = {
    # model: (top of the elaboration, cut modules, harness)
    "links": ("tile_links", [], "links_harness"),
    "tile": ("tiu_tile", CUT, "tile_harness"),
    "row": ("tiu_tile", CUT, "row_harness"),
}


def run(command, log, cwd):
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, text=True)
    if done.returncode != 0:
        sys.exit(f"prove: {command[0]} failed, see {log}")
    return pathlib.Path(log).read_text()


def elaborate(folder, rtl, top, cut, name):
    """The flat module as Yosys JSON, with the cut modules left as instances."""
    boxes = " ".join(f"--blackboxed-module {module}" for module in cut)
    files = " ".join(str(rtl / file) for file in TILE_FILES)
    script = folder / f"{name}.ys"
    script.write_text(f"read_verilog -sv -lib {HERE / 'clock_gate_cell.v'}\n"
                      f"read_slang --top {top} {boxes} --single-unit --ignore-timing --ignore-assertions {files}\n"
                      f"hierarchy -top {top}\nproc\nflatten\nmemory\nopt_clean\nwrite_json {name}.json\n")
    run(["yosys", "-q", "-s", script.name], folder / f"{name}.log", folder)
    return json.loads((folder / f"{name}.json").read_text())["modules"][top]


def one_clock(module, new_name, cut):
    """The module with every register on core_clk.

    A register behind a clock gate cell loads when the gate's ENA | SE is high: the gate passes an
    edge when that signal was high through the low phase before it, and every gate enable comes
    from a register on core_clk. A register on another clock input loads when a bit of the new
    input "tick" is high, so that clock may tick in any cycle. Instances of the cut modules leave
    their outputs on a new input "cut_out" and their inputs on a new output "cut_in", a gated clock
    given as its enable. A harness that drives both models' cut_out from the same bits and compares
    their cut_in in every cycle covers whatever the cut instances do.
    """
    cells, ports = module["cells"], module["ports"]
    used = [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    used += [bit for port in ports.values() for bit in port["bits"]]
    fresh = iter(range(1 + max(bit for bit in used if isinstance(bit, int)), 1 << 30))
    clock = ports["core_clk"]["bits"][0]

    enables = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        enable = next(fresh)
        cells[f"{name}$enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        enables[pins["GCLK"][0]] = enable
        del cells[name]

    ticks = []
    for name, port in ports.items():
        if port["direction"] == "input" and name != "core_clk":
            for bit in port["bits"]:
                if any(cell["connections"].get("CLK") == [bit] for cell in cells.values()):
                    enables[bit] = next(fresh)
                    ticks.append(enables[bit])

    for name, cell in cells.items():
        pins = cell["connections"]
        if not cell["type"].startswith("$") or pins.get("CLK", [clock]) == [clock]:
            continue
        if cell["type"] != "$dff" or pins["CLK"][0] not in enables:
            sys.exit(f"prove: {name} ({cell['type']}) is on a clock that the model does not know")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        pins["EN"] = [enables[pins["CLK"][0]]]
        pins["CLK"] = [clock]

    cut_in, cut_out = [], []
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] in cut:
            for pin in sorted(cell["connections"]):
                bits = cell["connections"][pin]
                if cell["port_directions"][pin] == "output":
                    cut_out += bits
                else:
                    cut_in += [enables.get(bit, bit) for bit in bits if bit != clock]
            del cells[name]

    if ticks:
        ports["tick"] = {"direction": "input", "bits": ticks}
    if cut:
        ports["cut_out"] = {"direction": "input", "bits": cut_out}
        ports["cut_in"] = {"direction": "output", "bits": cut_in}
    left = {cell["type"] for cell in cells.values() if not cell["type"].startswith("$")}
    if left:
        sys.exit(f"prove: instances left in {new_name}: {sorted(left)}")
    return {"modules": {new_name: module}}, len(cut_out), len(cut_in)


def prove(folder, harness, defines, widths):
    """Whether the harness output "differ" can rise from a start of zeros, by ABC's PDR."""
    flags = " ".join([f"-DCUT_OUT_W={widths[0]}", f"-DCUT_IN_W={widths[1]}"] + [f"-D{define}" for define in defines])
    script = folder / "miter.ys"
    script.write_text(f"read_json gold_model.json\nread_json changed_model.json\n"
                      f"read_verilog -sv {flags} {HERE / (harness + '.v')}\n"
                      f"hierarchy -top {harness}\nproc\nflatten\nsetundef -zero -init\nopt_clean\nmemory_map\nopt\n"
                      f"techmap\nopt -fast\ndffunmap\naigmap\ndelete t:$scopeinfo\nopt_clean\n"
                      f"setundef -undriven -zero\nwrite_aiger -zinit miter.aig\n")
    run(["yosys", "-q", "-s", script.name], folder / "miter.log", folder)
    output = run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; strash; pdr -T 300"], folder / "pdr.log", folder)
    if "Property proved" in output:
        return "proved"
    found = re.search(r"asserted in frame (\d+)", output)
    if found:
        return f"differs (frame {found[1]})"
    # a harness that folds to no register at all is checked as logic
    if re.search(r"lat =\s+0\b", output):
        output = run(["yosys-abc", "-c", "read_aiger miter.aig; strash; iprove"], folder / "iprove.log", folder)
        if "UNSATISFIABLE" in output:
            return "proved"
        if "SATISFIABLE" in output:
            return "differs (frame 0)"
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description="Formal checks of surviving mutants")
    parser.add_argument("--work", default="build/mutant_proofs", help="folder for the models and logs")
    parser.add_argument("cases", nargs="*", help="cases to run; all when none is given")
    options = parser.parse_args()
    wanted = options.cases or list(CASES)
    unknown = [name for name in wanted if name not in CASES]
    if unknown:
        sys.exit(f"prove: unknown cases {unknown}; known: {', '.join(CASES)}")

    failed = 0
    for name in wanted:
        patch, model, defines, expected = CASES[name]
        folder = (ROOT / options.work / name).resolve()
        shutil.rmtree(folder, ignore_errors=True)
        changed_rtl = folder / "changed"
        for file in TILE_FILES:
            (changed_rtl / file).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / file, changed_rtl / file)
        run(["patch", "-p1", "-d", str(changed_rtl), "-i", str(HERE / patch)], folder / "patch.log", folder)

        top, cut, harness = MODELS[model]
        for side, rtl in (("gold", ROOT), ("changed", changed_rtl)):
            module = elaborate(folder, rtl, top, cut, side)
            design, *widths = one_clock(module, f"{side}_{'links' if model == 'links' else 'tile'}", cut)
            (folder / f"{side}_model.json").write_text(json.dumps(design))

        outcome = prove(folder, harness, defines, [max(width, 1) for width in widths])
        good = outcome.split()[0] == expected
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:<36} {outcome:<20} expected {expected}")
    print(f"{len(wanted) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
