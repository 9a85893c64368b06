"""Checks a hand-off view against the layout it was written from, and writes the manifest."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import os
import re
import sys


class ViewError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as file:
            text = file.read()
    except OSError as error:
        raise ViewError(f"{path} can't be read: {error}")
    if not text.strip():
        raise ViewError(f"{path} is empty")
    return text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand_bits(name, msb, lsb):
    if msb is None:
        return {name}
    low, high = sorted((int(msb), int(lsb)))
    return {f"{name}[{bit}]" for bit in range(low, high + 1)}


def compare_names(what, found, wanted, found_in, wanted_in):
    missing = sorted(wanted - found)
    extra = sorted(found - wanted)
    if missing or extra:
        parts = []
        if missing:
            parts.append(f"{len(missing)} of {wanted_in}'s missing (such as {', '.join(missing[:3])})")
        if extra:
            parts.append(f"{len(extra)} not in {wanted_in} (such as {', '.join(extra[:3])})")
        raise ViewError(f"{what} of {found_in}: " + "; ".join(parts))


# DEF: design, die, pins and components
def read_def(path):
    facts = {"design": None, "units": None, "die": None, "pins": {}, "masters": {}, "placed": {}}
    section = None
    pin = None
    master = None
    with open(path, errors="replace") as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN":
                    facts["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    facts["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    facts["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "-":
                if section == "PINS":
                    pin = words[1].replace("\\", "")
                    facts["pins"][pin] = "SIGNAL"
                else:
                    master = words[2]
                    facts["masters"][master] = facts["masters"].get(master, 0) + 1
            if section == "COMPONENTS" and master and {"PLACED", "FIXED", "COVER"} & set(words):
                facts["placed"][master] = facts["placed"].get(master, 0) + 1
                master = None
            if section == "PINS" and "USE" in words:
                facts["pins"][pin] = words[words.index("USE") + 1]
    if facts["die"] is None or facts["units"] is None or not facts["masters"]:
        raise ViewError(f"{path} has no die area, units or components")
    return facts


def signal_pins(layout):
    return {name for name, use in layout["pins"].items() if use not in ("POWER", "GROUND")}


def check_source_age(source, after):
    if source and after and os.path.getmtime(source) < os.path.getmtime(after):
        raise ViewError(f"{source} is older than {after}, so it was written from an earlier layout")


# LEF abstract
def read_lef_pins(text):
    pins = {}
    name = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            name = words[1]
            pins[name] = "SIGNAL"
        elif name and words[:1] == ["USE"]:
            pins[name] = words[1].rstrip(";")
        elif name and words == ["END", name]:
            name = None
    return pins


def check_lef(args):
    text = read_text(args.view)
    layout = read_def(args.def_file)
    macro = re.search(rf"^MACRO\s+{re.escape(args.macro)}\s*$(.*?)^END\s+{re.escape(args.macro)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{args.view} has no complete MACRO {args.macro}")
    body = macro.group(1)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        raise ViewError(f"{args.view}: {args.macro} is not CLASS BLOCK")
    if not re.search(r"^END\s+LIBRARY\s*$", text, re.M):
        raise ViewError(f"{args.view} has no END LIBRARY, so it was cut short")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{args.view}: {args.macro} has no SIZE")
    x0, y0, x1, y1 = layout["die"]
    die = ((x1 - x0) / layout["units"], (y1 - y0) / layout["units"])
    lef_size = (float(size.group(1)), float(size.group(2)))
    if any(abs(a - b) > 0.5 / layout["units"] for a, b in zip(lef_size, die)):
        raise ViewError(f"{args.view}: SIZE {lef_size[0]} BY {lef_size[1]}, but the die of {args.def_file} is "
                        f"{die[0]} x {die[1]} um")
    pins = set(read_lef_pins(body))
    compare_names("pins", pins, set(layout["pins"]), args.view, args.def_file)
    check_source_age(args.source, args.after)
    return f"{args.macro} {lef_size[0]} x {lef_size[1]} um, {len(pins)} pins"


# Liberty timing model
def liberty_groups(text, kind):
    return re.findall(rf"^\s*{kind}\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{{", text, re.M)


def liberty_value(text, name):
    found = re.search(rf"^\s*{name}\s*:\s*([-\d.]+)\s*;", text, re.M)
    return float(found.group(1)) if found else None


def check_liberty(args):
    text = read_text(args.view)
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        raise ViewError(f"{args.view}: its groups don't close, so it was cut short")
    libraries = liberty_groups(text, "library")
    if libraries != [args.library]:
        raise ViewError(f"{args.view}: library {libraries}, not {args.library}")
    if liberty_groups(text, "cell") != [args.cell]:
        raise ViewError(f"{args.view}: cells {liberty_groups(text, 'cell')}, not {args.cell} alone")
    corner = read_text(args.corner_lib)
    for name in ("nom_voltage", "nom_temperature", "nom_process"):
        view_value, kit_value = liberty_value(text, name), liberty_value(corner, name)
        if view_value is None or kit_value is None or abs(view_value - kit_value) > 1e-6:
            raise ViewError(f"{args.view}: {name} {view_value}, but the corner's cells ({args.corner_lib}) have {kit_value}")

    # Pins, every bit of a bus among them
    cell = text[re.search(r"^\s*cell\s*\(", text, re.M).start():]
    pins = set(liberty_groups(cell, "pin"))
    widths = {name: (int(first), int(last)) for name, first, last in re.findall(
        r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;", text, re.S)}
    for bus, bus_type in re.findall(r"^\s*bus\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)", cell, re.M):
        if bus_type not in widths or not expand_bits(bus, *widths[bus_type]) <= pins:
            raise ViewError(f"{args.view}: bus {bus} lacks some of its bits")
    lef_pins = {name for name, use in read_lef_pins(read_text(args.lef)).items() if use not in ("POWER", "GROUND")}
    compare_names("signal pins", pins, lef_pins, args.view, args.lef)

    timing = len(re.findall(r"^\s*timing\s*\(\s*\)\s*\{", cell, re.M))
    clock_arcs = len(re.findall(r"related_pin\s*:\s*\"?" + re.escape(args.clock) + r"\"?\s*;", cell))
    if not clock_arcs:
        raise ViewError(f"{args.view}: no arc is related to {args.clock}")
    check_source_age(args.source, args.after)
    return f"{args.library}, {len(pins)} signal pins, {timing} arcs, {clock_arcs} on {args.clock}"


# Verilog netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def module_body(text, module, path):
    modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path} has no module {module} (it has {', '.join(modules[:5]) or 'none'})")
    end = text.find("endmodule", start.end())
    if end < 0 or len(re.findall(r"\bendmodule\b", text)) != len(modules):
        raise ViewError(f"{path}: a module has no endmodule, so the file was cut short")
    return text[start.end():end]


def module_ports(body):
    """{name: (direction, bits)} of a module's port declarations."""
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            ports[name] = (direction, expand_bits(name, msb or None, lsb or None))
    return ports


def check_netlist(args):
    body = module_body(read_text(args.view), args.module, args.view)
    ports = set().union(*(bits for _, bits in module_ports(body).values()))
    layout = read_def(args.def_file)
    compare_names("ports", ports, signal_pins(layout), f"{args.module} in {args.view}", args.def_file)

    instances = {}
    for master, _ in INSTANCE.findall(body):
        if master not in KEYWORDS:
            instances[master] = instances.get(master, 0) + 1
    for block in args.block:
        wanted = layout["masters"].get(block, 0)
        if not wanted or instances.get(block, 0) != wanted:
            raise ViewError(f"{args.view}: {instances.get(block, 0)} instances of {block}, {args.def_file} places {wanted}")
    if args.placed:
        for master in sorted(set(instances) | set(layout["masters"])):
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.physical):
                continue
            if instances.get(master, 0) != layout["masters"].get(master, 0):
                raise ViewError(f"{args.view}: {instances.get(master, 0)} instances of {master}, "
                                f"{args.def_file} places {layout['masters'].get(master, 0)}")
    check_source_age(args.source, args.after)
    return f"module {args.module}, {len(ports)} port bits, {sum(instances.values())} instances"


# SPEF of the sign-off run
def check_spef(args):
    text = read_text(args.view)
    design = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)\"?", text, re.M)
    if not design or design.group(1) != args.design:
        raise ViewError(f"{args.view} names the design {design.group(1) if design else 'nowhere'}, not {args.design}")
    nets = len(re.findall(r"^\*D_NET\s", text, re.M))
    ends = len(re.findall(r"^\*END\s*$", text, re.M))
    if not nets or nets != ends or not text.rstrip().endswith("*END"):
        raise ViewError(f"{args.view}: {nets} nets and {ends} ends, so it was cut short or holds no parasitics")
    try:
        with open(args.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise ViewError(f"{args.report} can't be read ({error}); the parasitics have no sign-off run to vouch for them")
    if report.get("top") != args.design:
        raise ViewError(f"{args.report} is a run of {report.get('top')}, not {args.design}")
    key = os.path.normpath(args.def_file)
    if report.get("inputs", {}).get(key) != sha256(args.def_file):
        raise ViewError(f"the sign-off run in {os.path.dirname(args.report)} did not read this {key}, so its parasitics "
                        f"belong to another layout")
    return f"{args.design}, {nets} nets, from the {report.get('verdict')} run on this DEF"


# SDC of one mode
def port_pattern(pattern):
    wildcards = {"*": ".*", "?": "."}
    return re.compile("".join(wildcards.get(character, re.escape(character)) for character in pattern) + r"\Z")


def selected(command, ports):
    """Port bits that one get_ports call names, its direction filter applied."""
    argument = re.search(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", command)
    direction = re.search(r"direction\s*==\s*(\w+)", command)
    found = set()
    for pattern in argument.group(1).strip("{}").split():
        expression = port_pattern(pattern)
        matched = {name for name in ports if expression.match(name)}
        if not matched:
            raise ViewError(f"the port pattern {pattern} matches no port")
        for name in matched:
            if not direction or ports[name][0] == direction.group(1):
                found |= ports[name][1]
    return found


def check_sdc(args):
    text = read_text(args.view)
    lines = [line.split("#", 1)[0].strip() for line in text.splitlines()]
    body = module_body(read_text(args.netlist), args.module, args.netlist)
    declared = module_ports(body)
    ports = dict(declared)
    for direction, bits in declared.values():
        ports.update({bit: (direction, {bit}) for bit in bits})
    problems = []

    # A view stands alone: generated, and without the sign-off helper
    first = text.splitlines()[0]
    if not first.startswith("# Generated by make") or args.constraints not in first:
        problems.append(f"its first line does not say that make generated it from {args.constraints}")
    for number, line in enumerate(lines, 1):
        if re.match(r"source\b", line) or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b|sdc\.tcl", line):
            problems.append(f"line {number} still sources or calls the sign-off helper ({line})")

    # Every port but the clocks and the mode's constants gets a delay
    variables = {}
    delayed = set()
    try:
        for line in lines:
            assignment = re.match(r"set\s+(\w+)\s+\[(get_ports\s.*)\]$", line)
            if assignment:
                variables[assignment.group(1)] = selected(assignment.group(2), ports)
            elif re.match(r"set_(input|output)_delay\s", line):
                target = line.split()[-1]
                delayed |= variables[target[1:]] if target.startswith("$") else selected(line, ports)
            elif "get_ports" in line:
                selected(line, ports)
    except (KeyError, AttributeError) as error:
        raise ViewError(f"{args.view}: a port list can't be read ({error})")
    except ViewError as error:
        raise ViewError(f"{args.view}: {error}")
    for clock in args.clocks:
        if not any(re.match(rf"create_clock\s+-name\s+{clock}\s.*\[get_ports\s+\{{?{clock}\}}?\]", line) for line in lines):
            problems.append(f"it creates no clock {clock} on its port")
    held = set()
    for case in args.case:
        port, value = case.split("=")
        if not any(re.match(rf"set_case_analysis\s+{value}\s+\[get_ports\s+\{{?{re.escape(port)}\}}?\]", line) for line in lines):
            problems.append(f"it does not hold {port} at {value}, so it is not this mode's")
        held |= ports.get(port, ("", set()))[1]
    every = set().union(*(bits for _, bits in declared.values()))
    free = sorted(every - delayed - held - set(args.clocks))
    if free:
        problems.append(f"{len(free)} ports get no delay, such as {', '.join(free[:3])}")

    # The view as the timer held it, against the project's constraints read with the helper
    session = read_text(args.session).splitlines()
    if f"read {args.view}" not in session:
        problems.append(f"the session that reads it without the helper did not finish ({args.session})")
    for line in session:
        if line.startswith("helper ") and line.split()[2:]:
            problems.append(f"the session has the sign-off helper {' '.join(line.split()[2:])} {line.split()[1]} reading it")
        elif line.startswith("message "):
            problems.append(f"reading it gave {line[8:]}")
    found, found_rest = held_constraints(args.found)
    expected, expected_rest = held_constraints(args.expected)
    problems += compare_delays(found, expected, f"the constraints read with the helper ({args.expected})")
    for label, difference in (("not in", found_rest - expected_rest), ("missing from", expected_rest - found_rest)):
        if difference:
            problems.append(f"{len(difference)} other constraints are {label} the view, such as {sorted(difference)[0]}")
    if not expected:
        problems.append(f"{args.expected} holds no port delay")

    # The same port delays as the sign-off run timed in this mode and corner
    # The sign-off run writes its times in ns, the view's timer in the libraries' ps, so the
    # clock periods give the scale.
    signed, _ = held_constraints(args.signoff)
    scale = time_scale(args.found, args.signoff)
    signed = {key: (value * scale, reference) for key, (value, reference) in signed.items()}
    problems += compare_delays(found, signed, f"the sign-off run ({args.signoff})")
    if not signed:
        problems.append(f"{args.signoff} holds no port delay")

    if problems:
        raise ViewError(f"{args.view}:\n  " + "\n  ".join(problems))
    references = sorted({reference for _, reference in found.values()})
    return (f"{len(delayed)} port bits with delays, clocks {', '.join(args.clocks)}, {', '.join(args.case)}; "
            f"{len(found)} port delays as with the helper and in the sign-off run, from {', '.join(references)}")


def compare_delays(found, wanted, there):
    """Problems of the port delays found against those wanted: each has a value and a reference."""
    problems = []
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    both = sorted(set(found) & set(wanted))
    values = [key for key in both if abs(found[key][0] - wanted[key][0]) > 1e-6]
    references = [key for key in both if found[key][1] != wanted[key][1]]
    if missing:
        problems.append(f"{len(missing)} port delays of {there} are missing, such as {describe(missing[0])}")
    if extra:
        problems.append(f"{len(extra)} port delays are not in {there}, such as {describe(extra[0])}")
    if values:
        key = values[0]
        problems.append(f"{len(values)} port delays differ in value from {there}, such as {describe(key)}: "
                        f"{found[key][0]:g} here, {wanted[key][0]:g} there")
    if references:
        key = references[0]
        problems.append(f"{len(references)} port delays count from another reference than in {there}, such as "
                        f"{describe(key)}: from {found[key][1] or 'the clock'} here, {wanted[key][1] or 'the clock'} there")
    return problems


# Port delays as write_sdc gives them back, split into rise and fall, min and max
DELAY_LINE = re.compile(r"(set_input_delay|set_output_delay)\s+(-?[\d.eE+-]+)\s+(.*)$")
BRACED = r"\[{}\s+(?:\{{([^}}]*)\}}|(\S+?))\]"


def held_constraints(path):
    """{(command, port, clock, flags, side, edge): (value, reference pin)} and the other lines."""
    delays = {}
    rest = set()
    for line in read_text(path).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = DELAY_LINE.match(line)
        if not match:
            if line.startswith(("set_input_delay", "set_output_delay")):
                raise ViewError(f"{path}: can't read the delay {line}")
            rest.add(line)
            continue
        command, value, options = match.groups()
        clock = re.search(r"-clock\s+" + BRACED.format("get_clocks"), options)
        reference = re.search(r"-reference_pin\s+" + BRACED.format("get_pins"), options)
        targets = re.findall(BRACED.format("get_ports"), options)
        if len(targets) != 1:
            raise ViewError(f"{path}: can't find the ports of {line}")
        edges = [edge for edge in ("rise", "fall") if re.search(rf"(^|\s)-{edge}\b", options)] or ["rise", "fall"]
        sides = [side for side in ("min", "max") if re.search(rf"(^|\s)-{side}\b", options)] or ["min", "max"]
        flags = " ".join(sorted(re.findall(r"-(?:clock_fall|source_latency_included|network_latency_included)\b", options)))
        for port in "".join(targets[0]).split():
            for edge in edges:
                for side in sides:
                    key = (command, port, braced(clock), flags, side, edge)
                    if key in delays:
                        raise ViewError(f"{path}: {describe(key)} is set twice")
                    delays[key] = (float(value), braced(reference))
    return delays, rest


def clock_periods(path):
    return {name: float(period) for name, period in
            re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.eE+-]+)", read_text(path), re.M)}


def time_scale(path, other):
    """The factor from times in other to times in path, from their clock periods."""
    periods, others = clock_periods(path), clock_periods(other)
    shared = sorted(set(periods) & set(others))
    if not shared:
        raise ViewError(f"{path} and {other} create no clock of the same name, so their time units can't be matched")
    for scale in (1.0, 1000.0, 0.001):
        if all(abs(periods[name] - others[name] * scale) <= 1e-6 * periods[name] for name in shared):
            return scale
    raise ViewError(f"the clock periods of {path} and {other} differ: "
                    + ", ".join(f"{name} {periods[name]:g} and {others[name]:g}" for name in shared))


def braced(match):
    return "".join(group or "" for group in match.groups()) if match else ""


def describe(key):
    command, port, clock, flags, side, edge = key
    words = [command, port, f"clock {clock or 'none'}", flags, side, edge]
    return " ".join(word for word in words if word)


# Manifest
def write_manifest(args):
    rows = []
    for entry in args.entry:
        view, source = entry.split("=", 1)
        if not os.path.isfile(view) or not os.path.getsize(view):
            raise ViewError(f"{view} is missing or empty")
        rows.append((os.path.relpath(view, os.path.dirname(args.view)), source, sha256(view)))
    width = max(len(row[0]) for row in rows)
    source_width = max(len(row[1]) for row in rows)
    lines = ["# Hand-off views, generated by make views (flow/views.mk) with their sources and sha256 sums"]
    for entry in args.report:
        level, path = entry.split("=", 1)
        try:
            with open(path) as file:
                report = json.load(file)
        except (OSError, ValueError) as error:
            raise ViewError(f"{path} can't be read ({error})")
        lines.append(f"# Parasitics of {level} from its sign-off run ({path}): SIGNOFF {report.get('verdict')}")
    lines += [f"{view:<{width}}  {source:<{source_width}}  {digest}" for view, source, digest in rows]
    with open(args.view, "w") as file:
        file.write("\n".join(lines) + "\n")
    return f"{len(rows)} views"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)

    lef = kinds.add_parser("lef")
    lef.add_argument("view")
    lef.add_argument("--macro", required=True)
    lef.add_argument("--def", dest="def_file", required=True)

    liberty = kinds.add_parser("liberty")
    liberty.add_argument("view")
    liberty.add_argument("--library", required=True)
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--corner-lib", required=True)
    liberty.add_argument("--lef", required=True)
    liberty.add_argument("--clock", required=True)

    netlist = kinds.add_parser("netlist")
    netlist.add_argument("view")
    netlist.add_argument("--module", required=True)
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--block", nargs="*", default=[])
    netlist.add_argument("--placed", action="store_true")
    netlist.add_argument("--physical", nargs="*", default=[])

    spef = kinds.add_parser("spef")
    spef.add_argument("view")
    spef.add_argument("--design", required=True)
    spef.add_argument("--def", dest="def_file", required=True)
    spef.add_argument("--report", required=True)

    sdc = kinds.add_parser("sdc")
    sdc.add_argument("view")
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--module", required=True)
    sdc.add_argument("--clocks", nargs="+", required=True)
    sdc.add_argument("--case", nargs="*", default=[])
    sdc.add_argument("--constraints", required=True)
    sdc.add_argument("--expected", required=True)
    sdc.add_argument("--found", required=True)
    sdc.add_argument("--session", required=True)
    sdc.add_argument("--signoff", required=True)

    manifest = kinds.add_parser("manifest")
    manifest.add_argument("view")
    manifest.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT")
    manifest.add_argument("entry", nargs="+")

    for one in (lef, liberty, netlist):
        one.add_argument("--source")
        one.add_argument("--after")

    args = parser.parse_args()
    checks = {"lef": check_lef, "liberty": check_liberty, "netlist": check_netlist, "spef": check_spef,
              "sdc": check_sdc, "manifest": write_manifest}
    try:
        print(f"view {args.kind}: {args.view}: {checks[args.kind](args)}")
    except (ViewError, OSError, ValueError) as error:
        print(f"FAIL view {args.kind}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
