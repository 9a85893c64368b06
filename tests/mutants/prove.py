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
UNIT_FILES = ["rtl/tiu_pkg.sv", "rtl/tile/tile_shear.sv", "rtl/tile/tile_edge.sv", "rtl/tile/tile_seed.sv",
              "rtl/tile/tile_reciprocal.sv", "rtl/tile/tile_distance.sv"]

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
    "stage_data_reset": ("stage_valid_reset.patch", "tile", ["DIFFERENCE", "LONG_RESET"], "proved"),
    "stage_data_reset.short_reset": ("stage_valid_reset.patch", "tile", ["DIFFERENCE"], "differs"),
    "stage_data_reset.every_cycle": ("stage_valid_reset.patch", "tile", ["DIFFERENCE", "LONG_RESET", "EVERY_CYCLE"], "differs"),
    "stage_data_reset.free_units": ("stage_valid_reset.patch", "tile", ["DIFFERENCE", "LONG_RESET", "FREE_UNITS"], "differs"),
    "stage_data_reset_ones": ("stage_valid_reset.patch", "tile", ["DIFFERENCE", "LONG_RESET", "ONES"], "proved"),
    "stage_data_reset_ones.short_reset": ("stage_valid_reset.patch", "tile", ["DIFFERENCE", "ONES"], "differs"),
    "scan_return_inverted": ("scan_return_inverted.patch", "row", ["TILES=10"], "proved"),
    "scan_return_inverted.odd_row": ("scan_return_inverted.patch", "row", ["TILES=9"], "differs"),
    # faults that the bench catches, which each harness must show under all its conditions
    "load_pass_inverted": ("load_pass_inverted.patch", "links", ["IN_EDGE_RESET", "PASS_ORDER"], "differs"),
    "vertex_select_stuck": ("vertex_select_stuck.patch", "tile", ["LONG_RESET", "IN_EDGE_RESET", "PASS_ORDER"], "differs"),
    "triangle_valid_stuck": ("triangle_valid_stuck.patch", "tile", ["DIFFERENCE", "LONG_RESET", "IN_EDGE_RESET", "PASS_ORDER"], "differs"),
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


def elaborate(folder, rtl, top, cut, name, simplify=False):
    """The flat module as Yosys JSON, with the cut modules left as instances."""
    boxes = " ".join(f"--blackboxed-module {module}" for module in cut)
    files = " ".join(str(rtl / file) for file in TILE_FILES)
    script = folder / f"{name}.ys"
    script.write_text(f"read_verilog -sv -lib {HERE / 'clock_gate_cell.v'}\n"
                      f"read_slang --top {top} {boxes} --single-unit --ignore-timing --ignore-assertions {files}\n"
                      f"hierarchy -top {top}\nproc\nflatten\nmemory\n"
                      + ("opt_expr -mux_undef\n" if simplify else "") + f"opt_clean\nwrite_json {name}.json\n")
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

    cut_in, cut_out, layout = [], [], []
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] in cut:
            for pin in sorted(cell["connections"]):
                bits = cell["connections"][pin]
                if cell["port_directions"][pin] == "output":
                    places = list(range(len(cut_out), len(cut_out) + len(bits)))
                    cut_out += bits
                else:
                    places = [None if bit == clock else len(cut_in) + sum(1 for b in bits[:index] if b != clock)
                              for index, bit in enumerate(bits)]
                    cut_in += [enables.get(bit, bit) for bit in bits if bit != clock]
                layout.append({"instance": name, "type": cell["type"], "pin": pin,
                               "direction": cell["port_directions"][pin], "places": places})
            del cells[name]

    if ticks:
        ports["tick"] = {"direction": "input", "bits": ticks}
    if cut:
        ports["cut_out"] = {"direction": "input", "bits": cut_out}
        ports["cut_in"] = {"direction": "output", "bits": cut_in}
    left = {cell["type"] for cell in cells.values() if not cell["type"].startswith("$")}
    if left:
        sys.exit(f"prove: instances left in {new_name}: {sorted(left)}")
    return {"modules": {new_name: module}}, [len(cut_out), len(cut_in)], layout


def same_unit(folder, unit):
    """Stops unless the simplified unit is proved equal to the unit as elaborated.

    The memory pass leaves a hold path on registers that are written at every edge of their clock,
    and a difference flag that reads its own register would never clear. The simplification drops
    that path, so the unit it leaves must be the same circuit.
    """
    script = folder / f"unit_{unit}_equal.ys"
    script.write_text(f"read_json unit_{unit}_simple.json\nrename {unit} simple\ndesign -stash simple\n"
                      f"read_json unit_{unit}.json\nrename {unit} plain\ndesign -copy-from simple simple\n"
                      f"equiv_make plain simple equal\nhierarchy -top equal\n"
                      f"equiv_simple -seq 2\nequiv_induct -seq 2\nequiv_status -assert\n")
    run(["yosys", "-q", "-s", script.name], folder / f"unit_{unit}_equal.log", folder)


def unit_sources(module):
    """For every register and output bit of a cut unit, the registers and input bits it reads.

    The units are pipelines on gated stage clocks, so every register is a plain $dff whose clock
    is one bit of a unit input. The cone of a bit stops at registers and inputs, and a cell
    counts as reading all of its inputs.
    """
    cells, ports = module["cells"], module["ports"]
    inputs = {bit: (name, index) for name, port in ports.items() if port["direction"] == "input"
              for index, bit in enumerate(port["bits"]) if isinstance(bit, int)}
    driver = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if not kind.startswith("$") or (kind != "$dff" and re.search(r"dff|latch|mem|^\$ff$|^\$sr$", kind)):
            sys.exit(f"prove: unit cell {name} ({cell['type']}) is not a plain register or logic")
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                driver.update({bit: name for bit in bits if isinstance(bit, int)})

    def cone(bits):
        found, seen, stack = set(), set(), list(bits)
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int):
                continue
            if bit in inputs:
                found.add(("input",) + inputs[bit])
            elif bit in driver and cells[driver[bit]]["type"] == "$dff":
                found.add(("register", driver[bit]))
            elif bit in driver and driver[bit] not in seen:
                seen.add(driver[bit])
                cell = cells[driver[bit]]
                stack += [b for pin, pin_bits in cell["connections"].items()
                          if cell["port_directions"][pin] == "input" for b in pin_bits]
        return found

    registers = {}
    for name, cell in cells.items():
        if cell["type"] != "$dff":
            continue
        clock = cell["connections"]["CLK"][0]
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1 or clock not in inputs:
            sys.exit(f"prove: unit register {name} is not on the rising edge of a unit input")
        registers[name] = {"clock": inputs[clock], "sources": cone(cell["connections"]["D"])}
    outputs = {(name, index): cone([bit]) for name, port in ports.items() if port["direction"] == "output"
               for index, bit in enumerate(port["bits"])}
    return {"registers": registers, "outputs": outputs}


def difference_model(layout, units, widths):
    """Verilog of a module that marks the cut-unit outputs in which the changed tile may differ.

    Each unit register of the changed tile gets a flag, which is set when the two tiles' enables
    for it differ and, when both load, takes the OR of the flags and input differences that it
    reads. Both units start equal, so a clear flag means equal registers, and an output bit is
    marked when anything it reads is flagged. The harness gives the changed tile the original
    tile's free unit outputs where they are not marked and free values of its own where they are.
    """
    places = {}
    for entry in layout:
        for index, place in enumerate(entry["places"]):
            places[(entry["instance"], entry["direction"], entry["pin"], index)] = place

    lines = ["// Generated by tests/mutants/prove.py from the cut units of the tile",
             "module cut_difference (",
             "  input clk,",
             f"  input [{widths[1] - 1}:0] gold_in,",
             f"  input [{widths[1] - 1}:0] changed_in,",
             f"  output [{widths[0] - 1}:0] may_differ",
             ");", ""]
    marked = ["1'b0"] * widths[0]
    for number, instance in enumerate(sorted({entry["instance"] for entry in layout})):
        unit = units[next(entry["type"] for entry in layout if entry["instance"] == instance)]
        flag = {name: f"flag_{number}_{index}" for index, name in enumerate(sorted(unit["registers"]))}

        def term(source):
            if source[0] == "register":
                return flag[source[1]]
            place = places[(instance, "input", source[1], source[2])]
            return "1'b0" if place is None else f"(gold_in[{place}] ^ changed_in[{place}])"

        def any_of(sources):
            terms = sorted({term(source) for source in sources} - {"1'b0"})
            return " | ".join(terms) if terms else "1'b0"

        lines.append(f"  // {instance}")
        for name in sorted(unit["registers"]):
            register = unit["registers"][name]
            place = places[(instance, "input") + register["clock"]]
            gold_enable = "1'b1" if place is None else f"gold_in[{place}]"
            changed_enable = "1'b1" if place is None else f"changed_in[{place}]"
            lines += [f"  reg {flag[name]} = 1'b0;",
                      f"  always @(posedge clk)",
                      f"    if ({gold_enable} != {changed_enable})",
                      f"      {flag[name]} <= 1'b1;",
                      f"    else if ({gold_enable})",
                      f"      {flag[name]} <= {any_of(register['sources'])};"]
        for (pin, index), sources in sorted(unit["outputs"].items()):
            marked[places[(instance, "output", pin, index)]] = any_of(sources)
        lines.append("")
    lines += [f"  assign may_differ[{place}] = {expression};" for place, expression in enumerate(marked)]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def prove(folder, harness, defines, widths, extra):
    """Whether the harness output "differ" can rise from a start of zeros, or of ones, by ABC's PDR."""
    flags = " ".join([f"-DCUT_OUT_W={widths[0]}", f"-DCUT_IN_W={widths[1]}"] + [f"-D{define}" for define in defines])
    script = folder / "miter.ys"
    script.write_text(f"read_json gold_model.json\nread_json changed_model.json\n"
                      + "".join(f"read_verilog {file}\n" for file in extra)
                      + f"read_verilog -sv {flags} {HERE / (harness + '.v')}\n"
                      f"hierarchy -top {harness}\nproc\nflatten\nsetundef {'-one' if 'ONES' in defines else '-zero'} -init\n"
                      f"opt_clean\nmemory_map\nopt\n"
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
            design, widths, layout = one_clock(module, f"{side}_{'links' if model == 'links' else 'tile'}", cut)
            (folder / f"{side}_model.json").write_text(json.dumps(design))

        extra = []
        if "DIFFERENCE" in defines:
            changed_units = [file for file in UNIT_FILES if (changed_rtl / file).read_bytes() != (ROOT / file).read_bytes()]
            if changed_units:
                sys.exit(f"prove: {name} changes the cut units ({', '.join(changed_units)}), which its model takes as equal")
            units = {}
            for unit in sorted({entry["type"] for entry in layout}):
                elaborate(folder, ROOT, unit, [], f"unit_{unit}")
                simple = elaborate(folder, ROOT, unit, [], f"unit_{unit}_simple", True)
                same_unit(folder, unit)
                units[unit] = unit_sources(simple)
            (folder / "cut_difference.v").write_text(difference_model(layout, units, widths))
            extra.append(folder / "cut_difference.v")

        outcome = prove(folder, harness, defines, [max(width, 1) for width in widths], extra)
        good = outcome.split()[0] == expected
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:<36} {outcome:<20} expected {expected}")
    print(f"{len(wanted) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
