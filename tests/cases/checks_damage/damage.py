#!/usr/bin/env python3
"""Damaged inputs for the failure runs of the project's own checks."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import scan_chains  # noqa: E402

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "tiu"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "none"
*DESIGN_FLOW "none"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY
"""


def tile_connection(module, tile, port, bit):
    """The top net on a tile port bit."""
    for master, name, pins in module.instances:
        if master == "tiu_tile" and name.strip("\\ ") == f"g_tile[{tile}].u_tile":
            expression = pins[port]
            nets = scan_chains.net_bits(expression, module)
            return nets[-1 - bit] if len(nets) > 1 else nets[0]
    sys.exit(f"damage: no tile {tile} in the top netlist")


def pin_name(instance, pin):
    return f"{instance.strip(chr(92)).strip()}:{pin}"


def wire(net, source, sinks, source_direction="O"):
    """A star network on a top net: from the source to every sink, each with its own R and C."""
    lines = [f"*D_NET {net} {sum(capacitance for _, _, capacitance in sinks):.3f}", "*CONN"]
    if ":" not in source:
        source_direction = "I"
    for pin, direction in [(source, source_direction)] + [(pin, "I") for pin, _, _ in sinks]:
        lines.append(f"*{'I' if ':' in pin else 'P'} {pin} {direction}")
    lines.append("*CAP")
    lines += [f"{index} {pin} {capacitance}" for index, (pin, _, capacitance) in enumerate(sinks, 1)]
    lines.append("*RES")
    lines += [f"{index} {source} {pin} {resistance}" for index, (pin, resistance, _) in enumerate(sinks, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["hop", "clock", "chain"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tile", help="tile netlist, for the clock branch inside tile 5")
    options = parser.parse_args()

    modules = {}
    scan_chains.parse(options.netlist, modules)

    # A slow wire across the channel between tile 3 and tile 4 (ray valid)
    if options.kind == "hop":
        net = tile_connection(modules["tiu"], 3, "ray_out", 125)
        spef = wire(net, "g_tile[3].u_tile:ray_out[125]", [("g_tile[4].u_tile:ray_in[125]", 3, 400)])
        pathlib.Path(options.output).write_text(SPEF_HEADER + "\n" + spef)

    # A long, resistive branch of the clock net into tile 5; its other loads stay close
    elif options.kind == "clock":
        module = modules["tiu"]
        net = tile_connection(module, 5, "core_clk", 0)
        graph = scan_chains.Graph(module, modules)
        root = graph.root(net)
        driver = graph.drivers.get(root)
        source = pin_name(driver[0], driver[2]) if driver else net
        sinks = []
        for instance, _, pin in graph.loads[root]:
            branch = pin_name(instance, pin)
            far = branch == "g_tile[5].u_tile:core_clk"
            sinks.append((branch, 5 if far else 0.001, 500 if far else 0.1))
        spef = wire(net, source, sinks)

        # The tile's side of the port, so that the timer joins the branch to the leaves inside
        scan_chains.parse(options.tile, modules)
        tile = scan_chains.Graph(modules["tiu_tile"], modules)
        inside = [(f"g_tile\\[5\\].u_tile/{pin_name(instance, pin)}", 0.001, 0.1)
                  for instance, _, pin in tile.loads[tile.root("core_clk")]]
        spef += "\n" + wire("g_tile\\[5\\].u_tile/core_clk", "g_tile[5].u_tile:core_clk", inside, "I")
        pathlib.Path(options.output).write_text(SPEF_HEADER + "\n" + spef)

    # One scan flop taken out of a chain: its successor shifts from its own scan input
    else:
        text = pathlib.Path(options.netlist).read_text()
        module = modules["tiu_tile"]
        graph = scan_chains.Graph(module, modules)
        flops = {name: pins for master, name, pins in module.instances if master.startswith("SDF")}
        for name, pins in flops.items():
            driver = graph.drivers.get(graph.root(pins["SI"]))
            if driver and driver[0] in flops and driver[2] == "QN":
                bypassed = flops[driver[0]]["SI"]
                break
        else:
            sys.exit("damage: no scan flop follows another")
        pattern = re.compile(re.escape(name) + r"(\s*\(.*?\.SI\()" + re.escape(pins["SI"]) + r"\)", re.S)
        damaged, count = pattern.subn(lambda match: name + match.group(1) + bypassed + ")", text, count=1)
        if count != 1:
            sys.exit(f"damage: could not rewire {name}")
        pathlib.Path(options.output).write_text(damaged)
        print(f"damage: {name} now shifts from {bypassed}, past {driver[0]}")


if __name__ == "__main__":
    main()
