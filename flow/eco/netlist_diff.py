#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the top, register by register.

Registers and macros are paired by the name that synthesis gives them, less its cell-type suffix.
An input pin of one of them changes when the logic in front of it differs. Cones of the same
structure (cell functions, pins and leaves) are equal. The others are simulated on random values
of their leaves, and those that agree there go to the equivalence prover (--prover), which has to
prove every one of them equal. A pin that it shows to differ or leaves undecided stops the script,
to be looked at by hand, since the random values missed its difference or nothing is known of it.
The plan lists the new netlist's cone cells of every changed pin, the new registers and their
clocks, for the layout script that copies them into the routed database, then the release's gates
that only the changed pins read and the patch's figures before any timing repair.
"""

import argparse
import gzip
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from collections import defaultdict

SIMULATED_VECTORS = 4096
SUFFIX = re.compile(r"^(.*?)\$_[A-Z0-9_]+_$")


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cells as {name: {"pins": {pin: direction}, "functions": {pin: text},
    "clocks": set, "sequential": bool}}, buses expanded by their pins' names."""
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as text:
            for line in text:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clocks": set(),
                                                       "sequential": False})
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["sequential"] = True
                    line = line[opened.end():]
                found = attribute.match(line)
                if found and cell is not None and len(stack) >= 3 and stack[-1][0] in ("pin", "bus"):
                    key, value = found.group(1), found.group(2).strip()
                    pin = stack[-1][1]
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key == "function":
                        cell["functions"][pin] = value
                    elif key == "clock" and value == "true":
                        cell["clocks"].add(pin)
                depth = line.count("{") - line.count("}")
                for _ in range(depth):
                    stack.append(("", ""))
                while depth < 0 and stack:
                    closed = stack.pop()
                    if closed[0] == "cell":
                        cell = None
                    depth += 1
    return cells


def pin_direction(cell, pin):
    pins = cell["pins"]
    if pin in pins:
        return pins[pin]
    return pins.get(pin.split("[")[0])


def compile_function(text):
    """A Liberty function as a Python expression over bit-parallel integers."""
    if "'" in text:
        raise ValueError(f"postfix negation is not handled: {text}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "mask", expression)
    return compile(f"({expression}) & mask", text, "eval")


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:#=]")


class Netlist:
    def __init__(self, path):
        with open(path) as text:
            source = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text.read(), flags=re.S)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(source)]
        self.position = 0
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected}, found {token} at token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        self.take("module")
        self.name = self.take()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "wire"):
                self.declaration(keyword)
            else:
                self.instance(keyword)

    def declaration(self, keyword):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            bits = [name] if width is None else [f"{name}[{index}]" for index in
                                                 range(max(width), min(width) - 1, -1)]
            if width is not None:
                self.widths[name] = width
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword == "output":
                self.outputs.update(bits)
            if self.take() == ";":
                return

    def expression(self):
        """The bits of a connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            size, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{token}[{index}]"]
        if token in self.widths:
            high, low = self.widths[token]
            return [f"{token}[{index}]" for index in range(high, low - 1 if high >= low else low + 1,
                                                            -1 if high >= low else 1)]
        return [token]

    def instance(self, master):
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, connections)


class Design:
    """A netlist with its nets' drivers, and its registers and macros by base name."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(set)
        self.registers = {}
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{name}: no Liberty cell {master}")
            for pin, net in connections.items():
                if pin_direction(cell, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))
            if cell["sequential"] or not cell["functions"]:
                self.registers[base_name(name)] = name
        self.signatures = {}
        self.leaf_sets = {}

    def kind(self, instance):
        master = self.netlist.instances[instance][0]
        cell = self.cells[master]
        if cell["sequential"]:
            return "register"
        if not cell["functions"]:
            return "macro"
        return "gate"

    def leaf(self, net):
        """The leaf key of a net, or None when a gate drives it."""
        if net.startswith("1'b"):
            return ("constant", net[-1])
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.driver:
            raise ValueError(f"net {net} has no driver")
        instance, pin = self.driver[net]
        kind = self.kind(instance)
        if kind == "register":
            return ("register", base_name(instance), pin)
        if kind == "macro":
            return ("macro", instance, pin)
        return None

    def signature(self, net):
        """Structure of the cone in front of a net, by cell function, pin and leaf."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = hash(leaf)
                self.leaf_sets[current] = frozenset([leaf])
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, connections = self.netlist.instances[instance]
            inputs = self.gate_inputs(instance)
            waiting = [connections[name] for name in inputs if connections[name] not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.cells[master]["functions"][pin]
            self.signatures[current] = hash((function, tuple((name, self.signatures[connections[name]])
                                                             for name in inputs)))
            self.leaf_sets[current] = frozenset().union(*[self.leaf_sets[connections[name]] for name in inputs])
            stack.pop()
        return self.signatures[net]

    def gate_inputs(self, instance):
        master, connections = self.netlist.instances[instance]
        cell = self.cells[master]
        inputs = sorted(pin for pin in cell["pins"] if cell["pins"][pin] == "input")
        missing = [pin for pin in inputs if pin not in connections]
        if missing:
            raise ValueError(f"{instance}: unconnected inputs {missing}")
        return inputs

    def evaluate(self, net, values, mask, compiled, memo):
        """Bit-parallel value of a net, with the leaves' patterns given."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    memo[current] = mask if leaf[1] == "1" else 0
                else:
                    memo[current] = values[leaf]
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, connections = self.netlist.instances[instance]
            inputs = self.gate_inputs(instance)
            waiting = [connections[name] for name in inputs if connections[name] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(self.cells[master]["functions"][pin])
            pins = {name: memo[connections[name]] for name in inputs}
            memo[current] = eval(compiled[key], {"mask": mask, "pins": pins})
            stack.pop()
        return memo[net]

    def cone(self, net):
        """Gate instances in front of a net, back to its leaves."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            instance = self.driver[current][0]
            if instance not in found:
                found.append(instance)
            connections = self.netlist.instances[instance][1]
            stack.extend(connections[name] for name in self.gate_inputs(instance))
        return found


def dead_gates(design, cut):
    """Gates left without a load once the given (instance, pin) loads are taken off their nets,
    in the order found, and the nets that lost a load but keep others. Registers, macros and
    output ports end the walk."""
    loads = {}
    losing = []
    for instance, pin in cut:
        net = design.netlist.instances[instance][1][pin]
        loads.setdefault(net, set(design.loads[net])).discard((instance, pin))
        losing.append(net)
    removed = []
    destroyed = set()
    while losing:
        net = losing.pop(0)
        if loads[net] or net in design.netlist.outputs or net not in design.driver:
            continue
        instance = design.driver[net][0]
        if design.kind(instance) != "gate" or instance in removed:
            continue
        master, connections = design.netlist.instances[instance]
        outputs = [connections[pin] for pin in connections
                   if pin_direction(design.cells[master], pin) == "output"]
        if any(loads.get(output, design.loads[output]) or output in design.netlist.outputs
               for output in outputs):
            continue
        removed.append(instance)
        destroyed.update(outputs)
        for pin in design.gate_inputs(instance):
            input_net = connections[pin]
            loads.setdefault(input_net, set(design.loads[input_net])).discard((instance, pin))
            losing.append(input_net)
    kept = sorted(net for net in loads if net not in destroyed and not net.startswith("1'b"))
    return removed, kept


def base_name(instance):
    match = SUFFIX.match(instance)
    return match.group(1) if match else instance


def same_in_simulation(old, new, pairs):
    """Pairs of nets whose values agree on random values of their leaves."""
    generator = random.Random(1)
    mask = (1 << SIMULATED_VECTORS) - 1
    leaves = set()
    for old_net, new_net in pairs:
        leaves |= old.leaf_sets[old_net] | new.leaf_sets[new_net]
    values = {leaf: generator.getrandbits(SIMULATED_VECTORS) for leaf in sorted(leaves)}
    compiled, old_memo, new_memo = {}, {}, {}
    return [old.evaluate(old_net, values, mask, compiled, old_memo) ==
            new.evaluate(new_net, values, mask, compiled, new_memo) for old_net, new_net in pairs]


def write_verilog(design, outputs, leaf_names, path):
    """The cones in front of the given nets as one module of library cells, with the leaves as
    inputs and output o<i> for the i-th net."""
    names = {}
    wires = []
    body = []
    stack = list(outputs)
    while stack:
        net = stack.pop()
        if net in names:
            continue
        leaf = design.leaf(net)
        if leaf is not None:
            names[net] = f"1'b{leaf[1]}" if leaf[0] == "constant" else leaf_names[leaf]
            continue
        instance = design.driver[net][0]
        master, connections = design.netlist.instances[instance]
        inputs = design.gate_inputs(instance)
        waiting = [connections[pin] for pin in inputs if connections[pin] not in names]
        if waiting:
            stack.append(net)
            stack.extend(waiting)
            continue
        pins = []
        for pin, connected in sorted(connections.items()):
            if pin_direction(design.cells[master], pin) == "output":
                names[connected] = f"n{len(wires)}"
                wires.append(names[connected])
            pins.append(f".{pin}({names[connected]})")
        body.append(f"  {master} g{len(body)} ({', '.join(pins)});")
    ports = list(leaf_names.values()) + [f"o{index}" for index in range(len(outputs))]
    lines = [f"module cones ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in leaf_names.values()]
    lines += [f"  output o{index};" for index in range(len(outputs))]
    lines += [f"  wire {name};" for name in wires]
    lines += body
    lines += [f"  assign o{index} = {names[net]};" for index, net in enumerate(outputs)]
    lines.append("endmodule")
    with open(path, "w") as verilog:
        verilog.write("\n".join(lines) + "\n")


def prove_equal(old, new, pairs, labels, arguments, folder):
    """Has the prover show every pair equal, or stops the script. The prover gets both cone
    netlists, their output names, the Liberty files and a work folder, and prints a line
    'proved NAME' for each output that it proves. Only its exit 0 with every output proved passes."""
    if not pairs:
        return []
    leaves = set()
    for old_net, new_net in pairs:
        leaves |= old.leaf_sets[old_net] | new.leaf_sets[new_net]
    leaf_names = {leaf: f"l{index}" for index, leaf in enumerate(sorted(l for l in leaves if l[0] != "constant"))}
    os.makedirs(folder, exist_ok=True)
    old_path, new_path = os.path.join(folder, "old.v"), os.path.join(folder, "new.v")
    write_verilog(old, [old_net for old_net, _ in pairs], leaf_names, old_path)
    write_verilog(new, [new_net for _, new_net in pairs], leaf_names, new_path)
    outputs_path = os.path.join(folder, "outputs")
    with open(outputs_path, "w") as outputs:
        outputs.write("".join(f"o{index}\n" for index in range(len(pairs))))

    command = shlex.split(arguments.prover) + [
        "--golden", old_path, "--candidate", new_path, "--outputs", outputs_path,
        "--libs", arguments.libs, "--work", os.path.join(folder, "job")]
    result = subprocess.run(command, stdout=subprocess.PIPE, text=True)
    states = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 2:
            states[fields[1]] = fields[0]
    proved = [index for index in range(len(pairs)) if states.get(f"o{index}") == "proved"]
    if result.returncode == 0 and len(proved) == len(pairs):
        return proved

    differing = [labels[index] for index in range(len(pairs)) if states.get(f"o{index}") == "differs"]
    print(f"netlist_diff: the equivalence proof in {folder} ended with exit {result.returncode}: "
          f"{len(proved)} of {len(pairs)} pins proved, {len(differing)} shown to differ")
    for label in differing:
        print(f"  differs: {label}")
    sys.exit(f"netlist_diff: {len(pairs) - len(proved)} pins of {folder} are not proved unchanged, "
             "which this patch does not handle")


def clock_source(design, net):
    """Input port behind a clock pin, through buffers and inverters."""
    for _ in range(64):
        if net in design.netlist.inputs:
            return net
        if net not in design.driver:
            return None
        instance = design.driver[net][0]
        inputs = design.gate_inputs(instance) if design.kind(instance) == "gate" else []
        if len(inputs) != 1:
            return None
        net = design.netlist.instances[instance][1][inputs[0]]
    return None


# Plan

def brace(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed release")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--plan", required=True, help="patch plan to write")
    parser.add_argument("--prefix", default="eco_", help="prefix of the new gates' and nets' names")
    parser.add_argument("--prover", required=True,
                        help="command that proves the cones of two Verilog netlists equal, output by output")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.libs.split())
    old = Design(Netlist(arguments.old), cells)
    new = Design(Netlist(arguments.new), cells)
    if old.netlist.inputs != new.netlist.inputs or old.netlist.outputs != new.netlist.outputs:
        sys.exit("netlist_diff: the ports differ, which a layout patch cannot follow")

    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"netlist_diff: registers removed, which this patch does not handle: {removed}")
    added = sorted(set(new.registers) - set(old.registers))
    for base in added:
        if new.kind(new.registers[base]) != "register":
            sys.exit(f"netlist_diff: new macro {base}, which this patch does not handle")

    # Output ports keep their logic
    ports = [port for port in sorted(new.netlist.outputs) if old.signature(port) != new.signature(port)]
    proofs = os.path.splitext(arguments.plan)[0] + ".proof"
    shutil.rmtree(proofs, ignore_errors=True)
    prove_equal(old, new, [(port, port) for port in ports], ports, arguments, os.path.join(proofs, "ports"))

    # Registers and macro pins whose inputs differ
    candidates = []
    for base in sorted(set(old.registers) & set(new.registers)):
        old_name, new_name = old.registers[base], new.registers[base]
        old_master, old_connections = old.netlist.instances[old_name]
        new_master, new_connections = new.netlist.instances[new_name]
        if cells[old_master]["functions"] != cells[new_master]["functions"]:
            sys.exit(f"netlist_diff: {base} changed its kind of register")
        for pin in sorted(new_connections):
            if pin_direction(cells[new_master], pin) != "input":
                continue
            old_net, new_net = old_connections.get(pin), new_connections[pin]
            if old_net is None:
                sys.exit(f"netlist_diff: {base}/{pin} was unconnected in the release")
            if pin in cells[new_master]["clocks"]:
                if clock_source(old, old_net) != clock_source(new, new_net):
                    sys.exit(f"netlist_diff: {base} changed its clock")
                continue
            if old.signature(old_net) != new.signature(new_net):
                candidates.append((old_name, pin, old_net, new_net))
    pairs = [(old_net, new_net) for _, _, old_net, new_net in candidates]
    agree = same_in_simulation(old, new, pairs)
    simulated = [index for index, same in enumerate(agree) if same]
    labels = [f"{candidates[index][0]}/{candidates[index][1]}" for index in simulated]
    proved = {simulated[index] for index in prove_equal(old, new, [pairs[index] for index in simulated], labels,
                                                         arguments, os.path.join(proofs, "registers"))}
    changed = [(old_name, pin, old_net, new_net) for index, (old_name, pin, old_net, new_net)
               in enumerate(candidates) if index not in proved]

    # Cone cells of every changed pin and every new register
    targets = [new_net for _, _, _, new_net in changed]
    for base in added:
        master, connections = new.netlist.instances[new.registers[base]]
        targets.extend(net for pin, net in connections.items()
                       if pin_direction(cells[master], pin) == "input" and pin not in cells[master]["clocks"])
    gates = []
    for net in targets:
        for instance in new.cone(net):
            if instance not in gates:
                gates.append(instance)

    # Release logic that only the changed pins read
    dead, losing = dead_gates(old, [(old_name, pin) for old_name, pin, _, _ in changed])

    # Nets whose pins the patch changes, by the release's names where they exist: new nets, nets
    # that gain a load, nets that lose one and keep others, and one clock leaf a new register
    new_nets = set()
    gaining = set()
    first_read = set()

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            new_nets.add(arguments.prefix + net.strip("_"))
            return f"net {brace(arguments.prefix + net.strip('_'))}"
        if leaf[0] == "port":
            if old.loads[leaf[1]]:
                gaining.add(leaf[1])
            else:
                first_read.add(leaf[1])
            return f"port {brace(leaf[1])}"
        if leaf[0] == "constant":
            sys.exit(f"netlist_diff: constant {net} in a cone; tie cells are not handled here")
        if leaf[0] == "register" and leaf[1] in old.registers:
            name = old.registers[leaf[1]]
            gaining.add(old.netlist.instances[name][1][leaf[2]])
            return f"pin {brace(name)} {leaf[2]}"
        if leaf[0] == "register":
            new_nets.add(arguments.prefix + net.strip("_"))
            return f"pin {brace(new.registers[leaf[1]])} {leaf[2]} {brace(arguments.prefix + net.strip('_'))}"
        gaining.add(old.netlist.instances[leaf[1]][1][leaf[2]])
        return f"pin {brace(leaf[1])} {leaf[2]}"

    lines = [f"# Patch plan generated by flow/eco/netlist_diff.py from {arguments.new} against {arguments.old}"]
    for base in added:
        name = new.registers[base]
        master, connections = new.netlist.instances[name]
        lines.append(f"register {brace(name)} {master}")
        for pin, net in sorted(connections.items()):
            if pin in cells[master]["clocks"]:
                source = clock_source(new, net)
                if source is None:
                    sys.exit(f"netlist_diff: no clock port behind {name}/{pin}")
                lines.append(f"clock {brace(name)} {pin} {brace(source)}")
            elif pin_direction(cells[master], pin) == "input":
                lines.append(f"connect {brace(name)} {pin} {reference(net)}")
    for instance in gates:
        master, connections = new.netlist.instances[instance]
        name = arguments.prefix + instance.strip("_")
        lines.append(f"cell {brace(name)} {master}")
        for pin, net in sorted(connections.items()):
            direction = pin_direction(cells[master], pin)
            if direction == "input":
                lines.append(f"connect {brace(name)} {pin} {reference(net)}")
            elif direction == "output":
                new_nets.add(arguments.prefix + net.strip("_"))
                lines.append(f"connect {brace(name)} {pin} net {brace(arguments.prefix + net.strip('_'))}")
    for old_name, pin, _, net in changed:
        lines.append(f"rewire {brace(old_name)} {pin} {reference(net)}")

    # An input that the release leaves unread has no port buffer in the layout, so it gets one
    # and its port net a load
    for port in sorted(first_read):
        name = port_net_name(port)
        lines.append(f"port_buffer {brace(arguments.prefix + 'input_' + name)} {brace(port)} "
                     f"{brace(arguments.prefix + name)}")
        new_nets.add(arguments.prefix + name)
        gaining.add(port)
    for instance in dead:
        lines.append(f"remove {brace(instance)} {old.netlist.instances[instance][0]}")

    # Figures of the patch as planned, before any timing repair
    rerouted = new_nets | gaining | set(losing) | {f"clock leaf of {base}" for base in added}
    figures = {
        "cells_added": len(added) + len(gates) + len(first_read),
        "cells_removed": len(dead),
        "cells_moved": 0,
        "nets_rerouted": len(rerouted),
    }
    for figure, value in figures.items():
        lines.append(f"figure {figure} {value}")
    with open(arguments.plan, "w") as plan:
        plan.write("\n".join(lines) + "\n")

    # Summary
    print(f"netlist_diff: {len(old.registers)} registers in the release, {len(new.registers)} in the change")
    print(f"netlist_diff: new registers: {' '.join(new.registers[base] for base in added) or 'none'}")
    print(f"netlist_diff: changed register pins: {len(changed)}")
    for old_name, pin, _, _ in changed:
        print(f"  {old_name}/{pin}")
    print(f"netlist_diff: {len(candidates)} pins of another structure, {len(simulated)} of them agree in "
          f"{SIMULATED_VECTORS} random cycles, {len(proved)} proved equal")
    print(f"netlist_diff: cone cells to copy: {len(gates)}")
    print_masters(new, gates)
    print(f"netlist_diff: inputs read for the first time, each with a port buffer: {' '.join(sorted(first_read)) or 'none'}")
    print(f"netlist_diff: release cells left without a load: {len(dead)}")
    print_masters(old, dead)
    print(f"netlist_diff: nets to route again: {len(new_nets)} new, {len(gaining)} with a new load, "
          f"{len(losing)} that lose a load and keep others, {len(added)} clock leaves")
    print("netlist_diff: planned " + ", ".join(f"{figure} {value}" for figure, value in figures.items()))


def port_net_name(port):
    return re.sub(r"\[(\d+)\]", r"_\1", port)


def print_masters(design, instances):
    masters = defaultdict(int)
    for instance in instances:
        masters[design.netlist.instances[instance][0]] += 1
    for master, count in sorted(masters.items()):
        print(f"  {count:4d} {master}")

if __name__ == "__main__":
    main()
