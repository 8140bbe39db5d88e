#!/usr/bin/env python3
"""Clock and register power by part"""

import argparse
import collections
import gzip
import json
import re
import statistics
import sys
import time
from pathlib import Path

import numpy

START = time.time()


def fail(message):
    print(f"clock-power: FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"clock-power: [{time.time() - START:5.1f} s] {message}", flush=True)


def need(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# Power table by instance

def read_power(path):
    table = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        lacking = [column for column in columns if column not in header]
        if lacking:
            fail(f"{path} lacks the columns {', '.join(lacking)}")
        index = [header.index(column) for column in columns]
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell, *values = (fields[position] for position in index)
                internal, switching, leakage, total = (float(value) for value in values)
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse: {line.strip()[:80]!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: total_w is not the sum of its parts")
            table[plain(name)] = (cell, internal, switching, leakage, total)
    if not table:
        fail(f"{path} has no rows")
    return table


# Sign-off groups of clock and sequential cells

def read_groups(path):
    groups = collections.defaultdict(set)
    clocks = {}
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                clocks[words[1]] = float(words[2]) * 1e9
    if not groups.get("clock") or not clocks:
        fail(f"{path} gives no clock group or no clock")
    return groups, clocks


# Liberty pins: direction, capacitance, function and clock attributes

def liberty_paths(power_script):
    text = need(power_script).read_text()
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        fail(f"{power_script} names no Liberty files")
    return [Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]


def read_liberty(paths):
    cells = {}
    head = re.compile(r'(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*$', re.S)
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*$', re.S)
    unit_pattern = re.compile(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)")
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(need(path), "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        unit = unit_pattern.search(text)
        scale = {"ff": 1.0, "pf": 1000.0}.get(unit.group(1).lower() if unit else "ff")
        if scale is None:
            fail(f"{path} has a capacitance unit that this script does not know")
        stack = []
        cell = pin = None
        for match in re.finditer(r"([^{};]*)([{};])", text):
            chunk, separator = match.groups()
            if separator == "{":
                found = head.search(chunk)
                kind, name = (found.group(1), found.group(2)) if found else ("?", "")
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = name
                    cells[cell] = {}
                elif kind == "pin" and len(stack) == 3 and cell:
                    pin = name
                    cells[cell][pin] = {}
            elif separator == "}":
                if not stack:
                    fail(f"{path} has an unbalanced brace")
                kind = stack.pop()
                if kind == "pin" and len(stack) == 2:
                    pin = None
                elif kind == "cell" and len(stack) == 1:
                    cell = None
            elif pin is not None and len(stack) == 3:
                found = attribute.match(chunk)
                if found:
                    value = found.group(2)
                    if found.group(1) == "capacitance":
                        value = float(value) * scale
                    cells[cell][pin][found.group(1)] = value
    return cells


# Flat netlist: instance, cell and pin connections

def read_netlist(path):
    text = need(path).read_text()
    start = text.find(");")
    if not text.startswith("module") or start < 0:
        fail(f"{path} is not a flat Verilog netlist")
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instances = {}
    for match in statement.finditer(text, start + 2):
        cell, name, body = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        pins = {pin: plain(net.strip()) for pin, net in connection.findall(body) if net.strip()}
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instances")
    return instances


# Workload activity: toggle density per second and duty of every pin

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path} line {number} does not parse: {line.strip()[:80]!r}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


# Wire capacitance of the wanted nets from the SPEF, in fF

def read_spef(path, wanted):
    names = {}
    capacitance = {}
    unit = 1000.0
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                key, _, name = line.rstrip("\n").partition(" ")
                name = plain(name)
                if name in wanted:
                    names[key] = name
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], plain(words[1]))
                if name in wanted:
                    try:
                        capacitance[name] = float(words[2]) * unit
                    except (IndexError, ValueError):
                        fail(f"{path}: a D_NET line does not parse: {line.strip()[:80]!r}")
    lacking = wanted - set(capacitance)
    if lacking:
        fail(f"{path} lacks {len(lacking)} clock nets, such as {sorted(lacking)[0]}")
    return capacitance


# Routed wire length of the wanted nets from the DEF, in um

def read_def(path, wanted):
    lengths = {}
    dbu = None
    inside = False
    name = None
    with open(need(path)) as stream:
        for line in stream:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = plain(words[1])
                if name in wanted:
                    lengths[name] = 0.0
                    previous = None
                    skip = False
                    routed = False
                else:
                    name = None
            if name is None:
                continue
            tokens = iter(re.findall(r"\(|\)|[^\s()]+", line))
            for token in tokens:
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    previous = None
                    routed = True
                elif token == "RECT":
                    skip = True
                elif token == "(":
                    point = []
                    for value in tokens:
                        if value == ")":
                            break
                        point.append(value)
                    if skip or not routed:
                        skip = False
                        continue
                    x = previous[0] if point[0] == "*" and previous else float(point[0])
                    y = previous[1] if point[1] == "*" and previous else float(point[1])
                    if previous:
                        lengths[name] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
    if dbu is None:
        fail(f"{path} gives no distance unit")
    lacking = wanted - set(lengths)
    if lacking:
        fail(f"{path} lacks {len(lacking)} clock nets, such as {sorted(lacking)[0]}")
    return {net: length / dbu for net, length in lengths.items()}


# Liberty functions as sums of products

def products(function):
    terms = []
    for term in function.replace("(", " ").replace(")", " ").split("+"):
        literals = []
        for literal in term.split("*"):
            literal = literal.strip()
            if not re.fullmatch(r"!?\w+", literal):
                return None
            literals.append((literal.lstrip("!"), literal.startswith("!")))
        terms.append(literals)
    return terms


def unit_of(name, collapsed):
    parts = name.split(".")[:-1]
    kept = []
    for part in parts:
        base = part.split("[", 1)[0]
        kept.append(re.sub(r"\[\d+\]", "[*]", part) if base in collapsed else part)
    return ".".join(kept) if kept else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off folder of the design")
    parser.add_argument("--netlist", required=True, type=Path, help="the final netlist")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="the final DEF")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--power", type=Path, help="the power table by instance, by default the sign-off's")
    parser.add_argument("--activity", type=Path, help="the workload activity, by default the sign-off's")
    parser.add_argument("--label", default="")
    parser.add_argument("--clock", default="clk", help="the core clock port")
    parser.add_argument("--stagger-gates", default="u_clock_reset.g_group*")
    parser.add_argument("--ring-mux", default="u_clock_reset.u_ring_mux.u_mux")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--macro-buffer-prefix", default="macro_clock_buffer_")
    parser.add_argument("--top", type=int, default=20, help="enable groups to list")
    arguments = parser.parse_args()
    signoff = arguments.signoff

    # Read the sign-off's figures, groups and power table
    progress(f"reading the sign-off's figures in {signoff}")
    report = json.loads(need(signoff / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            fail(f"{signoff / 'report.json'} gives no {key}")
    groups, clock_periods = read_groups(signoff / "power/clocks.log")
    if arguments.clock not in clock_periods:
        fail(f"{signoff / 'power/clocks.log'} names no clock {arguments.clock}")
    progress("reading the power table by instance")
    power = read_power(arguments.power or signoff / "power/instances.tsv")
    progress(f"{len(power)} instances, {1e3 * sum(row[4] for row in power.values()):.3f} mW")

    progress("reading the Liberty of the power run")
    liberty = read_liberty(liberty_paths(signoff / "power/power.tcl"))
    progress(f"{len(liberty)} cells")

    progress(f"reading the netlist {arguments.netlist}")
    instances = read_netlist(arguments.netlist)
    missing = sorted(set(instances) - set(power))
    if missing:
        fail(f"{len(missing)} instances of the netlist are not in the power table, such as {missing[0]}")
    progress(f"{len(instances)} instances, every one in the power table")

    progress("reading the workload activity")
    activity = read_activity(arguments.activity or signoff / "activity/activity.tcl")
    progress(f"{len(activity)} pins")

    # Connect drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if pins and cell not in liberty:
            fail(f"the Liberty of the power run has no cell {cell} ({name})")
        for pin, net in pins.items():
            if pin not in liberty[cell]:
                fail(f"the Liberty cell {cell} has no pin {pin} ({name})")
            if liberty[cell][pin].get("direction") == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def cell_of(name):
        return instances[name][0]

    def pin_cap(name, pin):
        return liberty[cell_of(name)][pin].get("capacitance", 0.0)

    def output_net(name):
        cell, pins = instances[name]
        nets = [net for pin, net in pins.items() if liberty[cell][pin].get("direction") == "output"]
        return nets[0] if nets else None

    def is_register(name):
        cell, pins = instances[name]
        return any(liberty[cell][pin].get("clock") == "true" for pin in pins) and not is_gate(name)

    def is_gate(name):
        cell, pins = instances[name]
        return any(liberty[cell][pin].get("clock_gate_clock_pin") == "true" for pin in pins)

    def is_macro(name):
        return cell_of(name).startswith(("fakeram", "fakeregfile"))

    def density(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"the workload activity has no pin {key}")
        return activity[key]

    # Trace each clock from its port through buffers, gates and the mux
    progress("tracing the clock networks")
    stagger = re.compile(re.escape(arguments.stagger_gates).replace(r"\*", ".*") + "$")
    mux = arguments.ring_mux
    if mux not in instances:
        fail(f"the netlist has no test clock mux {mux}")
    parent = {}
    domain = {}
    clock_cells = []
    register_pins = {}
    macro_pins = []
    ring_ports = [port for port in clock_periods if port != arguments.clock]
    for port in ring_ports + [arguments.clock]:
        queue = [(port, None)]
        while queue:
            net, source = queue.pop()
            for name, pin in loads.get(net, []):
                if is_macro(name):
                    macro_pins.append((name, pin, net))
                    continue
                if is_register(name):
                    if liberty[cell_of(name)][pin].get("clock") == "true":
                        register_pins[name] = (net, port)
                    continue
                if name in domain:
                    continue
                if name == mux and port == arguments.clock:
                    continue
                domain[name] = port
                parent[name] = source
                clock_cells.append(name)
                queue.append((output_net(name), name))

    root_gates = sorted(name for name in clock_cells if stagger.match(name) and is_gate(name))
    if len(root_gates) == 0:
        fail(f"no stagger root gate matches {arguments.stagger_gates}")
    gates = sorted(name for name in clock_cells if is_gate(name) and name not in root_gates
                   and not name.startswith(arguments.spare_prefix))
    macro_buffers = sorted(name for name in clock_cells if name.startswith(arguments.macro_buffer_prefix))

    def gate_above(name):
        step = parent.get(name)
        while step is not None and step not in gate_set:
            step = parent.get(step)
        return step

    def root_above(name):
        step = parent.get(name)
        while step is not None and step not in root_set:
            step = parent.get(step)
        return step

    gate_set = set(gates)
    root_set = set(root_gates)
    leaf_buffers = sorted(name for name in clock_cells if name not in gate_set and gate_above(name))
    leaf_set = set(leaf_buffers)
    special = root_set | {mux} | set(macro_buffers) | gate_set
    tree_buffers = sorted(name for name in clock_cells if name not in special and name not in leaf_set)
    others = [name for name in tree_buffers if not cell_of(name).startswith(("BUF", "INV", "CKINV"))]
    if others:
        fail(f"{len(others)} cells on the clock tree are no buffer, such as {others[0]} ({cell_of(others[0])})")
    progress(f"{len(gates)} functional gates, {len(root_gates)} root gates, {len(leaf_buffers)} leaf buffers "
             f"below gates, {len(tree_buffers)} buffers in the ungated trees, {len(macro_buffers)} macro clock "
             f"buffers, {len(register_pins)} registers")

    def register_gate(name):
        net = register_pins[name][0]
        holder = driver.get(net, (None,))[0]
        if holder is None:
            return None
        if holder in gate_set:
            return holder
        return gate_above(holder) if holder in leaf_set or holder in gate_set else None

    gate_of = {name: register_gate(name) for name in register_pins}
    gate_registers = collections.defaultdict(list)
    for name, gate in gate_of.items():
        if gate:
            gate_registers[gate].append(name)
    empty = [gate for gate in gates if gate not in gate_registers]

    # Unit of each register: its RTL instance prefix, with the index of a large generate block dropped
    indices = collections.defaultdict(set)
    for name in register_pins:
        for part in name.split(".")[:-1]:
            found = re.match(r"(\w+)\[(\d+)\]", part)
            if found:
                indices[found.group(1)].add(found.group(2))
    collapsed = {base for base, seen in indices.items() if len(seen) > 8}

    def unit(name):
        return unit_of(name, collapsed)

    # Share of cycles that each gate is open
    open_share = {}
    for gate in gates:
        clock_density = density(gate, "CLK")[0]
        open_share[gate] = density(gate, "GCLK")[0] / clock_density if clock_density else 0.0

    def mw(names):
        return 1e3 * sum(power[name][4] for name in names)

    def parts(names):
        return {key: 1e3 * sum(power[name][index] for name in names)
                for index, key in ((1, "internal"), (2, "switching"), (3, "leakage"), (4, "total"))}

    # Nets of each ungated tree and their loads
    tree_drivers = set(tree_buffers) | root_set | {mux}
    tree_nets = {}
    for port in clock_periods:
        tree_nets[port] = port
    for name in tree_drivers:
        tree_nets[output_net(name)] = domain[name]
    gated_nets = {output_net(name) for name in gates} | {output_net(name) for name in leaf_buffers}
    macro_nets = {output_net(name) for name in macro_buffers}
    wanted = set(tree_nets) | gated_nets | macro_nets
    progress(f"reading the wire capacitance of {len(wanted)} clock nets")
    wire_cap = read_spef(signoff / "parasitics/TT.spef", wanted)
    progress("reading their routed length")
    wire_length = read_def(arguments.layout, wanted)

    # Load of the ungated trees, by kind
    load_kind = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for net, port in tree_nets.items():
        entry = load_kind[port]
        entry["wire"][0] += 1
        entry["wire"][1] += wire_cap[net]
        for name, pin in loads.get(net, []):
            if name in gate_set:
                kind = "functional gate clock pins"
            elif name in register_pins and register_pins[name][0] == net:
                kind = "ungated register clock pins"
            elif name in macro_buffers:
                kind = "macro clock buffer inputs"
            elif name in root_set:
                kind = "root gate clock pins"
            elif name == mux:
                kind = "test clock mux input"
            elif name in tree_buffers:
                kind = "tree buffer inputs"
            elif is_macro(name):
                kind = "macro clock pins"
            else:
                kind = "other pins"
            entry[kind][0] += 1
            entry[kind][1] += pin_cap(name, pin)

    # Buffer levels from the port to each ungated load
    def levels(name):
        count = 0
        step = parent.get(name)
        while step is not None:
            if step in tree_buffers_set:
                count += 1
            step = parent.get(step)
        return count

    tree_buffers_set = set(tree_buffers)
    level_gate = collections.defaultdict(collections.Counter)
    level_register = collections.defaultdict(collections.Counter)
    for gate in gates:
        level_gate[domain[gate]][levels(gate)] += 1
    for name, (net, port) in register_pins.items():
        if gate_of[name]:
            continue
        holder = driver.get(net, (None,))[0]
        level_register[port][levels(holder) + (1 if holder in tree_buffers_set else 0) if holder else 0] += 1

    # Registers behind gates and ungated, by unit
    register_power = {name: power[name][4] for name in register_pins}
    by_unit = collections.defaultdict(lambda: {"gated": [0, 0.0], "ungated": [0, 0.0]})
    for name in register_pins:
        side = "gated" if gate_of[name] else "ungated"
        by_unit[unit(name)][side][0] += 1
        by_unit[unit(name)][side][1] += 1e3 * register_power[name]

    # Enables of the gates, per stagger root gate
    def source_of(net):
        inverted = False
        while net in driver:
            name, _ = driver[net]
            cell = cell_of(name)
            if cell.startswith(("BUF", "HB")) or cell.startswith(("INV", "CKINV")):
                inverted ^= cell.startswith(("INV", "CKINV"))
                net = instances[name][1]["A"]
            else:
                break
        return net, inverted

    gate_root = {gate: root_above(gate) or domain[gate] for gate in gates}
    enable_nets = collections.defaultdict(list)
    enable_sources = collections.defaultdict(list)
    for gate in gates:
        net = instances[gate][1].get("ENA")
        enable_nets[(gate_root[gate], net)].append(gate)
        enable_sources[(gate_root[gate], source_of(net))].append(gate)
    enable_nets_anywhere = {instances[gate][1].get("ENA") for gate in gates}
    enable_sources_anywhere = {source_of(instances[gate][1].get("ENA")) for gate in gates}
    per_gate = collections.Counter(len(gate_registers[gate]) for gate in gates)
    per_enable = collections.Counter(len(group) for group in enable_sources.values())

    # Clock pin power of a register at the full clock rate: the internal power of ungated registers whose
    # data and output never change in the workload, by cell
    still = collections.defaultdict(list)
    for name, (net, port) in register_pins.items():
        if gate_of[name] or port != arguments.clock:
            continue
        pins = instances[name][1]
        if all(density(name, pin)[0] == 0.0 for pin in pins if pin not in ("CLK", "SE", "SI")):
            still[cell_of(name)].append(power[name][1])
    if not still:
        fail("no ungated register holds still in the workload, so the clock pin power cannot be calibrated")
    pin_power_all = statistics.median(value for values in still.values() for value in values)
    pin_power = {cell: statistics.median(values) for cell, values in still.items()}
    pin_power_cap = {cell: liberty[cell]["CLK"]["capacitance"] for cell in pin_power}

    def clock_pin_power(name):
        cell = cell_of(name)
        if cell in pin_power:
            return pin_power[cell]
        return pin_power_all * pin_cap(name, "CLK") / liberty["SDFHx1_ASAP7_75t_R"]["CLK"]["capacitance"]

    # Internal power of a functional gate against its open share, fitted over all gates
    core_gates = [gate for gate in gates if domain[gate] == arguments.clock]
    if len(core_gates) < 2:
        fail(f"too few gates on {arguments.clock} to fit their internal power")
    shares = numpy.array([open_share[gate] for gate in core_gates])
    internal = numpy.array([power[gate][1] for gate in core_gates])
    fit = numpy.linalg.lstsq(numpy.vstack([numpy.ones_like(shares), shares]).T, internal, rcond=None)[0]
    gate_closed_power, gate_open_slope = float(fit[0]), float(fit[1])
    icg_cell = cell_of(gates[0]) if gates else "ICGx1_ASAP7_75t_R"
    icg_pin = liberty[icg_cell]["CLK"]["capacitance"]

    # Ungated registers with an enable: a DFFE name, or a hold path from their own output to their data
    def hold_literal(name):
        pins = instances[name][1]
        output = pins.get("QN") or pins.get("Q")
        positive = "Q" in pins and "QN" not in pins
        data = pins.get("D")
        if data not in driver:
            return None
        holder, out_pin = driver[data]
        function = liberty[cell_of(holder)][out_pin].get("function", "")
        terms = products(function)
        if terms is None:
            return None
        inverted_copies = {output_net(load) for load, _ in loads.get(output, [])
                           if cell_of(load).startswith(("INV", "CKINV"))}
        holder_pins = instances[holder][1]

        def value_of(pin, negated):
            net = holder_pins.get(pin)
            if net == output:
                return positive != negated
            if net in inverted_copies:
                return positive == negated
            return None

        partners = []
        for term in terms:
            values = [value_of(pin, negated) for pin, negated in term]
            if True in values and False not in values:
                partners.append([(pin, negated) for (pin, negated), value in zip(term, values) if value is None])
        if not partners:
            return None
        if len(partners) > 1 or len(partners[0]) != 1:
            return ("complex", holder)
        pin, negated = partners[0][0]
        return (holder, pin, negated)

    enabled = {}
    complex_count = 0
    for name, (net, port) in register_pins.items():
        if gate_of[name]:
            continue
        literal = hold_literal(name)
        named = "$_DFFE_" in name or "$_SDFFE_" in name or "$_DFFSRE_" in name
        if literal and literal[0] == "complex":
            complex_count += 1
            enabled[name] = None
        elif literal:
            enabled[name] = literal
        elif named:
            enabled[name] = None

    # Estimate the saving of a gate for each enable group
    tree_power = {}
    tree_load = {}
    for port in clock_periods:
        names = [name for name in tree_buffers if domain[name] == port]
        tree_power[port] = mw(names)
        tree_load[port] = sum(value[1] for value in load_kind[port].values())
    groups_enabled = collections.defaultdict(list)
    for name, literal in enabled.items():
        if literal:
            holder, pin, negated = literal
            net, inverted = source_of(instances[holder][1][pin])
            hold_share = density(holder, pin)[1]
            if negated:
                hold_share = 1.0 - hold_share
            key = (register_pins[name][1], unit(name), net, negated ^ inverted)
        else:
            hold_share = None
            key = (register_pins[name][1], unit(name), "(enable not traced)", False)
        groups_enabled[key].append((name, hold_share))
    enable_groups = []
    for (port, group_unit, net, polarity), members in groups_enabled.items():
        names = [member[0] for member in members]
        known = [member[1] for member in members if member[1] is not None]
        off_share = statistics.mean(known) if known else None
        scale = clock_periods[arguments.clock] / clock_periods[port]
        register_clock = 1e3 * sum(clock_pin_power(name) for name in names) * scale
        capacitance = sum(pin_cap(name, "CLK") for name in names)
        tree_share = tree_power[port] * capacitance / tree_load[port]
        cost = tree_power[port] * icg_pin / tree_load[port] + 1e3 * gate_closed_power * scale
        saving = (register_clock + tree_share) * off_share if off_share is not None else None
        enable_groups.append({
            "clock": port, "unit": group_unit, "enable": ("!" if polarity else "") + net,
            "registers": len(names), "register_power_mw": mw(names), "clock_pin_power_mw": register_clock,
            "clock_pin_cap_ff": capacitance, "tree_share_mw": tree_share, "enable_off_share": off_share,
            "saving_mw": saving, "cost_mw": cost, "net_mw": None if saving is None else saving - cost,
            "names": sorted({re.sub(r"\[\d+\]", "[*]", name.split(".")[-1]).split("$")[0] for name in names}),
        })
    enable_groups.sort(key=lambda group: -(group["net_mw"] if group["net_mw"] is not None else -1e9))

    # Ungated registers without an enable, which load every cycle by function
    every_cycle = collections.defaultdict(list)
    for name, (net, port) in register_pins.items():
        if not gate_of[name] and name not in enabled:
            every_cycle[(port, unit(name))].append(name)

    # Check the parts against the sign-off's groups
    clock_group = groups["clock"]
    sequential_group = groups["sequential"]
    for name in clock_group | sequential_group:
        if name not in power:
            fail(f"the sign-off's group cell {name} is not in the power table")
    clock_total = mw(clock_group)
    sequential_total = mw(name for name in sequential_group if not is_macro(name))
    clock_parts = {
        "leaf buffers below functional gates": mw(leaf_buffers),
        "functional gates": mw(gates),
        "ungated tree buffers": mw(tree_buffers),
        "stagger root gates": mw(root_gates),
        "test clock mux": mw([mux]),
        "macro clock buffers": mw(macro_buffers),
    }
    ours = set(leaf_buffers) | gate_set | set(tree_buffers) | root_set | {mux} | set(macro_buffers)
    outside = sorted(clock_group - ours)
    spares = [name for name in instances if name.startswith(arguments.spare_prefix)]
    unclocked = sorted(sequential_group - set(register_pins))

    # Write the figures and the report
    progress("writing the report")
    core = arguments.clock
    gated_registers = [name for name in register_pins if gate_of[name]]
    ungated_registers = [name for name in register_pins if not gate_of[name]]
    leaf_share = statistics.mean(open_share[gate_above(name)] for name in leaf_buffers) if leaf_buffers else 0.0
    result = {
        "label": arguments.label,
        "signoff": str(signoff),
        "netlist": str(arguments.netlist),
        "def": str(arguments.layout),
        "clock_periods_ns": clock_periods,
        "signoff_figures_mw": {key: figures[key] for key in
                               ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                                "combinational_power_mw")},
        "signoff_groups_mw": {"clock": clock_total, "sequential": sequential_total},
        "clock_parts_mw": clock_parts,
        "clock_cells_outside_parts": outside,
        "table_total_mw": mw(power),
        "table_macro_mw": mw(name for name in instances if is_macro(name)),
        "spare_cells": {"count": len(spares), "power_mw": mw(spares)},
        "root_gate_levels": {root: levels(root) for root in root_gates},
        "sequential_cells_not_clocked": len(unclocked),
        "leaf_buffers": {
            "count": len(leaf_buffers),
            "cells": dict(collections.Counter(cell_of(name) for name in leaf_buffers)),
            "gates_with_leaf_buffers": len({gate_above(name) for name in leaf_buffers}),
            "mean_open_share": leaf_share,
            "power": parts(leaf_buffers),
            "wire_cap_ff": sum(wire_cap[output_net(name)] for name in leaf_buffers),
        },
        "gates": {
            "count": len(gates),
            "by_clock": dict(collections.Counter(domain[gate] for gate in gates)),
            "cells": dict(collections.Counter(cell_of(gate) for gate in gates)),
            "without_registers": len(empty),
            "mean_open_share": statistics.mean(open_share.values()) if gates else 0.0,
            "power": parts(gates),
            "closed_internal_uw": 1e6 * gate_closed_power,
            "open_internal_slope_uw": 1e6 * gate_open_slope,
            "registers_per_gate": dict(sorted(per_gate.items())),
            "enable_nets": len(enable_nets_anywhere),
            "enable_sources": len(enable_sources_anywhere),
            "enable_nets_per_root": len(enable_nets),
            "enable_sources_per_root": len(enable_sources),
            "gates_per_enable_source": dict(sorted(per_enable.items())),
            "by_root": {root: {"gates": sum(1 for gate in gates if gate_root[gate] == root),
                               "enable_sources": sum(1 for key in enable_sources if key[0] == root)}
                        for root in sorted(set(gate_root.values()))},
            "core_gates": len(core_gates),
        },
        "trees": {},
        "registers": {
            "count": len(register_pins),
            "gated": {"count": len(gated_registers), "power": parts(gated_registers)},
            "ungated": {"count": len(ungated_registers), "power": parts(ungated_registers)},
            "by_unit": {name: value for name, value in sorted(by_unit.items())},
            "clock_pin_power_uw": {cell: 1e6 * value for cell, value in pin_power.items()},
            "clock_pin_calibration_registers": {cell: len(values) for cell, values in still.items()},
        },
        "enabled_ungated": {
            "count": len(enabled),
            "traced": sum(1 for literal in enabled.values() if literal),
            "complex_hold": complex_count,
            "groups": enable_groups,
        },
        "every_cycle": [{"clock": port, "unit": name, "registers": len(names), "power_mw": mw(names)}
                        for (port, name), names in sorted(every_cycle.items(), key=lambda item: -mw(item[1]))],
    }
    for port in clock_periods:
        names = [name for name in tree_buffers if domain[name] == port]
        nets = [net for net, owner in tree_nets.items() if owner == port]
        result["trees"][port] = {
            "buffers": len(names),
            "cells": dict(sorted(collections.Counter(cell_of(name) for name in names).items())),
            "power": parts(names),
            "nets": len(nets),
            "wire_length_um": sum(wire_length[net] for net in nets),
            "load_ff": {kind: {"pins": value[0], "cap_ff": value[1]} for kind, value in load_kind[port].items()},
            "total_load_ff": tree_load[port],
            "gate_levels": dict(sorted(level_gate[port].items())),
            "register_levels": dict(sorted(level_register[port].items())),
        }
    arguments.work.mkdir(parents=True, exist_ok=True)
    (arguments.work / "clock_power.json").write_text(json.dumps(result, indent=1) + "\n")
    text = write_report(result, arguments.top)
    (arguments.work / "clock_power.txt").write_text(text)
    print(text, end="")
    progress(f"wrote {arguments.work / 'clock_power.txt'} and {arguments.work / 'clock_power.json'}")


def write_report(result, top):
    lines = []

    def add(line=""):
        lines.append(line)

    figures = result["signoff_figures_mw"]
    add(f"Clock and register power of {result['label'] or result['signoff']}")
    add(f"sign-off {result['signoff']}, netlist {result['netlist']}")
    add()
    add("Sign-off figures (mW): " + ", ".join(f"{key[:-3]} {value:.2f}" for key, value in figures.items()))
    groups = result["signoff_groups_mw"]
    add(f"Sign-off groups from the table: clock {groups['clock']:.3f}, sequential {groups['sequential']:.3f} "
        f"(macros left out); table total {result['table_total_mw']:.3f}, its macros {result['table_macro_mw']:.3f}")
    add(f"Spare cells: {result['spare_cells']['count']}, {result['spare_cells']['power_mw']:.3f} mW, no clock")
    add()
    add("Clock network by part (mW)")
    for key, value in result["clock_parts_mw"].items():
        add(f"  {key:40s} {value:8.3f}")
    add(f"  {'sum':40s} {sum(result['clock_parts_mw'].values()):8.3f}")
    if result["clock_cells_outside_parts"]:
        add(f"  clock cells outside the parts: {len(result['clock_cells_outside_parts'])}")
    add()
    leaf = result["leaf_buffers"]
    add(f"Leaf buffers below functional gates: {leaf['count']} below {leaf['gates_with_leaf_buffers']} gates, "
        + ", ".join(f"{count} {cell}" for cell, count in sorted(leaf["cells"].items(), key=lambda item: -item[1])))
    add(f"  mean open share of their gates {100 * leaf['mean_open_share']:.2f}%, "
        f"power {leaf['power']['total']:.3f} mW "
        f"(internal {leaf['power']['internal']:.3f}, switching {leaf['power']['switching']:.3f}), "
        f"wire below them {leaf['wire_cap_ff'] / 1000:.2f} pF")
    gates = result["gates"]
    add(f"Functional gates: {gates['count']} ("
        + ", ".join(f"{count} on {clock}" for clock, count in gates["by_clock"].items())
        + f"), {gates['power']['total']:.3f} mW, mean open share {100 * gates['mean_open_share']:.2f}%, "
        f"{gates['without_registers']} without registers")
    add(f"  internal power of a gate: {gates['closed_internal_uw']:.3f} uW closed "
        f"+ {gates['open_internal_slope_uw']:.3f} uW times its open share (fit over the core clock's gates)")
    add()
    for clock, tree in result["trees"].items():
        add(f"Ungated tree of {clock}: {tree['buffers']} buffers ("
            + ", ".join(f"{count} {cell}" for cell, count in tree["cells"].items()) + ")")
        add(f"  power {tree['power']['total']:.3f} mW (internal {tree['power']['internal']:.3f}, switching "
            f"{tree['power']['switching']:.3f}), {tree['nets']} nets, {tree['wire_length_um']:.0f} um of wire")
        add(f"  buffer levels to the gates " + ", ".join(f"{level}: {count}" for level, count in
                                                          tree["gate_levels"].items())
            + "; to the ungated registers " + ", ".join(f"{level}: {count}" for level, count in
                                                         tree["register_levels"].items()))
        roots = [f"{root} at {level}" for root, level in result["root_gate_levels"].items()]
        if clock == "clk" and roots:
            add("  root gates below buffer level " + ", ".join(roots))
        add(f"  load {tree['total_load_ff'] / 1000:.2f} pF:")
        for kind, value in sorted(tree["load_ff"].items(), key=lambda item: -item[1]["cap_ff"]):
            count = f"{value['pins']} nets" if kind == "wire" else f"{value['pins']} pins"
            add(f"    {kind:32s} {count:>12s} {value['cap_ff'] / 1000:7.3f} pF "
                f"{100 * value['cap_ff'] / tree['total_load_ff']:5.1f}%")
    add()
    registers = result["registers"]
    add(f"Registers: {registers['count']}, behind gates {registers['gated']['count']} "
        f"({registers['gated']['power']['total']:.3f} mW), ungated {registers['ungated']['count']} "
        f"({registers['ungated']['power']['total']:.3f} mW)")
    add("  clock pin power at the full rate, from ungated registers that hold still: "
        + ", ".join(f"{cell} {value:.3f} uW ({registers['clock_pin_calibration_registers'][cell]} registers)"
                    for cell, value in registers["clock_pin_power_uw"].items()))
    add(f"  {'unit':44s} {'gated':>7s} {'mW':>7s} {'ungated':>8s} {'mW':>7s}")
    for name, value in sorted(registers["by_unit"].items(), key=lambda item: -item[1]["ungated"][1]):
        add(f"  {name:44s} {value['gated'][0]:7d} {value['gated'][1]:7.3f} {value['ungated'][0]:8d} "
            f"{value['ungated'][1]:7.3f}")
    add()
    add(f"Enables: {gates['count']} gates from {gates['enable_nets']} enable nets "
        f"({gates['enable_nets_per_root']} per root gate) and {gates['enable_sources']} enable sources through "
        f"buffers ({gates['enable_sources_per_root']} per root gate)")
    for root, value in gates["by_root"].items():
        add(f"  {root}: {value['gates']} gates, {value['enable_sources']} enable sources")
    add("  gates per enable source and root gate: " + ", ".join(f"{size}: {count}" for size, count in
                                                                 gates["gates_per_enable_source"].items()))
    add("  registers per gate: " + ", ".join(f"{size}: {count}" for size, count in
                                             gates["registers_per_gate"].items()))
    add()
    enabled = result["enabled_ungated"]
    add(f"Ungated registers with an enable: {enabled['count']} ({enabled['traced']} with a traced hold path, "
        f"{enabled['complex_hold']} with a hold of more than one term), in {len(enabled['groups'])} groups")
    add("  saving = (clock pin power of the registers + tree power x their clock pin capacitance / tree load)"
        " x share of cycles the enable is off")
    add("  cost = tree power x ICG clock pin capacitance / tree load + the gate's closed internal power")
    add(f"  {'unit':28s} {'registers':22s} {'enable':>12s} {'regs':>5s} {'off':>6s} {'pins':>7s} {'tree':>7s} "
        f"{'saving':>7s} {'cost':>6s} {'net':>7s}")
    shown = enabled["groups"][:top]
    for group in shown:
        off = "-" if group["enable_off_share"] is None else f"{100 * group['enable_off_share']:.1f}%"
        saving = "-" if group["saving_mw"] is None else f"{group['saving_mw']:.4f}"
        net = "-" if group["net_mw"] is None else f"{group['net_mw']:.4f}"
        add(f"  {group['unit'][-28:]:28s} {','.join(group['names'])[:22]:22s} {group['enable'][-12:]:>12s} "
            f"{group['registers']:5d} {off:>6s} "
            f"{group['clock_pin_power_mw']:7.4f} {group['tree_share_mw']:7.4f} {saving:>7s} "
            f"{group['cost_mw']:6.4f} {net:>7s}")
    worth = [group for group in enabled["groups"] if group["net_mw"] is not None and group["net_mw"] > 0]
    add(f"  groups worth a gate: {len(worth)}, {sum(group['registers'] for group in worth)} registers, "
        f"net saving {sum(group['net_mw'] for group in worth):.3f} mW")
    untraced = [group for group in enabled["groups"] if group["enable_off_share"] is None]
    add(f"  registers whose enable was not traced: {sum(group['registers'] for group in untraced)} in "
        f"{len(untraced)} units")
    add()
    add("Ungated registers without an enable, loading every cycle by function")
    for group in result["every_cycle"]:
        add(f"  {group['clock']:9s} {group['unit']:44s} {group['registers']:6d} {group['power_mw']:8.3f} mW")
    add(f"  total {sum(group['registers'] for group in result['every_cycle'])} registers, "
        f"{sum(group['power_mw'] for group in result['every_cycle']):.3f} mW")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
