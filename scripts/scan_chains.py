#!/usr/bin/env python3
"""Scan chain table of a gate-level netlist, for the scan shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CHAIN_END = re.compile(r"^scan(_return)?_out\[")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def bits(declared_range):
    if not declared_range:
        return [None]
    high, low = (int(value) for value in declared_range)
    step = 1 if high <= low else -1
    return list(range(high, low + step, step))


def split_top_level(text):
    items = []
    depth = 0
    start = 0
    for position, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:position].strip())
            start = position + 1
    items.append(text[start:].strip())
    return [item for item in items if item]


def net_bits(expression, module):
    """The single-bit net names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        found = []
        for item in split_top_level(expression[1:-1]):
            found.extend(net_bits(item, module))
        return found
    if expression.startswith("\\"):
        return [expression.split()[0]]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = "".join(format(int(digit, 16), "04b") for digit in value)
        value = value.zfill(width)[-width:]
        return [f"1'b{bit}" for bit in value]
    selected = re.fullmatch(r"(\S+?)\[(\d+)(?::(\d+))?\]", expression)
    if selected:
        name, high, low = selected.group(1), int(selected.group(2)), selected.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        return [f"{name}[{index}]" for index in bits((high, int(low)))]
    if expression in module.ports and module.ports[expression][1] != [None]:
        return [f"{expression}[{index}]" for index in module.ports[expression][1]]
    return [expression]


def parse(path, modules):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1))
        statements = body.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                declared = (declaration.group(2), declaration.group(3)) if declaration.group(2) else None
                for name in declaration.group(4).split(","):
                    module.ports[name.strip()] = (declaration.group(1), bits(declared))
                continue
            if re.match(r"^(wire|reg)\b", statement):
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    pins[pin.group(1)] = pin.group(2).strip()
                module.instances.append((instance.group(1), instance.group(2).strip(), pins))
        modules[module.name] = module


class Graph:
    """One module with its nets, and the loads and drivers of each net."""

    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for target, source in module.assigns:
            for left, right in zip(net_bits(target, module), net_bits(source, module)):
                self.alias[left] = right
        for master, name, pins in module.instances:
            child = modules.get(master)
            for pin, expression in pins.items():
                connected = [self.root(net) for net in net_bits(expression, module)]
                if child is not None:
                    direction, indexes = child.ports[pin]
                    pin_bits = [pin if index is None else f"{pin}[{index}]" for index in indexes]
                else:
                    direction = "output" if pin in ("QN", "Q", "Y", "GCLK", "CON", "SN") else "input"
                    pin_bits = [pin]
                for pin_bit, net in zip(pin_bits, connected):
                    if direction == "input":
                        self.loads[net].append((name, master, pin_bit))
                    else:
                        self.drivers[net] = (name, master, pin_bit)
        self.output_ports = defaultdict(list)
        for port, (direction, indexes) in module.ports.items():
            if direction != "output":
                continue
            for index in indexes:
                port_bit = port if index is None else f"{port}[{index}]"
                self.output_ports[self.root(port_bit)].append(port_bit)

    def root(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


def trace(graph, start, segments, limit):
    """Length and inversions from an input port bit to the output port bit that ends its chain."""
    module = graph.module
    instances = {name: (master, pins) for master, name, pins in module.instances}
    net = graph.root(start)
    length = 0
    plain = 0
    inversions = 0
    visited = set()
    while length <= limit:
        found = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for port in graph.output_ports.get(current, []):
                if CHAIN_END.match(port):
                    found.append(("port", port, inverted))
            for name, master, pin in graph.loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif PLAIN_FLOP.match(master) and pin == "D" and "scan_return" in name:
                    found.append(("flop", name, inverted))
                elif master in segments and pin in segments[master]:
                    found.append(("block", (name, master, pin), inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    out = instances[name][1].get("Y")
                    if out:
                        pending.append((graph.root(net_bits(out, module)[0]), inverted ^ bool(INVERTER.match(master))))
        if len(found) != 1:
            names = [entry[1] for entry in found]
            raise ValueError(f"{start}: {len(found)} successors after {length} flops from net {net}: {names[:4]}")
        kind, item, inverted = found[0]
        inversions += inverted
        if kind == "port":
            return item, length, inversions % 2, plain
        if kind == "block":
            name, master, pin = item
            if (name, pin) in visited:
                raise ValueError(f"{start}: the chain enters {name} {pin} twice")
            visited.add((name, pin))
            end, block_length, block_inversions, block_plain = segments[master][pin]
            length += block_length
            plain += block_plain
            inversions += block_inversions
            net = graph.root(net_bits(instances[name][1][end.split("[")[0]], module)[
                module_port_position(segments[master]["__module__"], end)])
            continue
        master, pins = instances[item]
        length += 1
        plain += bool(PLAIN_FLOP.match(master))
        if "QN" in pins:
            inversions += 1
            out = pins["QN"]
        else:
            out = pins.get("Q")
        if not out:
            raise ValueError(f"{start}: {item} drives nothing after {length} flops")
        net = graph.root(net_bits(out, module)[0])
    raise ValueError(f"{start}: no end after {limit} flops")


def module_port_position(module, port_bit):
    name, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", port_bit).groups()
    indexes = module.ports[name][1]
    return 0 if index is None else indexes.index(int(index))


def input_bits(module, pattern):
    found = []
    for port, (direction, indexes) in module.ports.items():
        if direction == "input" and re.fullmatch(pattern, port):
            found.extend(port if index is None else f"{port}[{index}]" for index in indexes)
    return found


def main():
    try:
        run()
    except ValueError as fault:
        sys.exit(f"scan chains: {fault}")


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="module traced on its own first")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--spare", default="", help="name prefix of spare flops, which are on no chain")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        parse(path, modules)
    if options.top not in modules:
        sys.exit(f"scan chains: no module {options.top}")

    # Segments of every hardened block, entered at a scan or scan-return input
    segments = {}
    for name in options.block:
        block = modules[name]
        graph = Graph(block, modules)
        table = {"__module__": block}
        for start in input_bits(block, r"scan_in|scan_return_in"):
            end, length, inverted, plain = trace(graph, start, {}, 100000)
            table[start] = (end, length, inverted, plain)
            print(f"{name} {start} -> {end}: {length} flops, inverted {inverted}")
        segments[name] = table

    # Spare flip-flops are scan flops that no chain may reach
    def is_spare(instance):
        return bool(options.spare) and instance.lstrip("\\").startswith(options.spare)

    def chained_flops(module):
        return sum(1 for master, instance, _ in module.instances if SCAN_FLOP.match(master) and not is_spare(instance))

    def spare_flops(module):
        return sum(1 for master, instance, _ in module.instances if SCAN_FLOP.match(master) and is_spare(instance))

    graph = Graph(modules[options.top], modules)
    total = chained_flops(modules[options.top])
    spares = spare_flops(modules[options.top])
    for name, table in segments.items():
        count = sum(1 for master, _, _ in modules[options.top].instances if master == name)
        total += count * chained_flops(modules[name])
        spares += count * spare_flops(modules[name])
    lengths = []
    inversions = []
    scan_flops = 0
    for chain in range(options.chains):
        end, length, inverted, plain = trace(graph, f"scan_in[{chain}]", segments, 1000000)
        scan_flops += length - plain
        if end != f"scan_out[{chain}]":
            sys.exit(f"scan chains: scan_in[{chain}] ends at {end}")
        lengths.append(length)
        inversions.append(inverted)
        print(f"{options.top} chain {chain}: {length} flops, inverted {inverted}")
    print(f"{options.top}: {scan_flops} of {total} scan flops on the chains, {spares} spare flops on none")
    if scan_flops != total:
        sys.exit(f"scan chains: {total - scan_flops} scan flops are on no chain")

    with open(options.include, "w") as out:
        out.write(f"localparam int CHAINS = {options.chains};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
        out.write(f"localparam int SCAN_FLOPS = {total};\n")


if __name__ == "__main__":
    main()
