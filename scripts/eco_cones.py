#!/usr/bin/env python3
"""Register cones of a functional ECO."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco-cones: FAIL: {message}")
    sys.exit(1)


def say(message):
    print(f"eco-cones: {message}", flush=True)


# Liberty functions

class Expression:
    """A Liberty function, parsed once and evaluated on bit vectors."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")
        self.names = sorted(self.collect(self.tree, set()))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_not()])
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token}")
        return ("pin", token)

    def collect(self, node, names):
        if node[0] == "pin":
            names.add(node[1])
        elif node[0] != "const":
            for child in node[1]:
                self.collect(child, names)
        return names

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        parts = [self.evaluate(values, mask, child) for child in node[1]]
        if kind == "not":
            return mask ^ parts[0]
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result &= part
            elif kind == "or":
                result |= part
            else:
                result ^= part
        return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock = None
        self.gate = False
        self.inverted = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as stream:
            text = stream.read()
        text = text.replace("\\\n", " ")
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin:
                direction = match.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin and direction == "output":
                cell.outputs[pin] = Expression(match.group(1))
                continue
            match = re.match(r"ff\s*\(\s*(\w+)\s*,", line)
            if match:
                cell.state = match.group(1)
                continue
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
            if match:
                cell.next_state = Expression(match.group(1))
                continue
            match = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", line)
            if match:
                cell.clock = match.group(1)
                continue
            if line.startswith("clock_gating_integrated_cell"):
                cell.gate = True
    for cell in cells.values():
        if cell.next_state is not None:
            # Find whether the state variable holds D or its complement
            values = {name: 0 for name in cell.next_state.names}
            values["D"] = 1
            cell.inverted = cell.next_state.evaluate(values, 1) == 0
    if not cells:
        fail("the Liberty files give no cells")
    return cells


# Netlists

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
                continue
            if words[0] in ("wire", "module", "assign"):
                if words[0] == "assign":
                    fail(f"{path}: assignments are not read: {statement[:60]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read statement '{statement[:80]}'")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                net = net.strip()
                if net:
                    pins[pin] = plain(net)
            instance = Instance(plain(name), master, pins)
            self.instances[instance.name] = instance
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is not None and (pin in cell.outputs):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        say(f"read {path}: {len(self.instances)} instances, {len(self.inputs)} input bits")

    def declare(self, kind, text):
        match = re.match(r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", text.strip(), re.S)
        names = [plain(name) for name in match.group(4).replace(",", " ").split()]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Simulation

class Simulation:
    """Values of every net for one set of random register states and inputs."""

    def __init__(self, netlist, cells, leaves, mask, hold, renames):
        self.netlist = netlist
        self.cells = cells
        self.mask = mask
        self.values = {}
        self.registers = {}
        self.renames = renames
        self.gate_cache = {}
        for net, value in hold.items():
            self.values[net] = mask if value else 0
        for port in netlist.inputs:
            if port not in self.values:
                self.values[port] = leaves(f"port:{port}")
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None and not instance.pins:
                continue
            if cell is None:
                fail(f"{netlist.path}: no Liberty cell {instance.master} for {instance.name}")
            if cell.next_state is not None:
                register = renames.get(instance.name, instance.name)
                self.registers[register] = instance
                state = leaves(f"register:{register}")
                internal = (mask ^ state) if cell.inverted else state
                for pin, function in cell.outputs.items():
                    self.values[instance.pins.get(pin, f"open:{instance.name}/{pin}")] = \
                        function.evaluate({cell.state: internal}, mask)
            elif not cell.gate:
                # Outputs of macros and latches are leaves
                for pin, function in cell.outputs.items():
                    if pin in instance.pins and (function is None or set(function.names) - set(cell.inputs)):
                        self.values[instance.pins[pin]] = leaves(f"macro:{instance.name}/{pin}")
        self.order = []
        self.evaluate_all()

    def evaluate_all(self):
        for net in list(self.netlist.driver):
            self.net_value(net)

    def net_value(self, net):
        value = self.values.get(net)
        if value is not None:
            return value
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            cell = self.cells[instance.master]
            function = cell.outputs[pin]
            if function is None:
                if cell.gate:
                    self.values[current] = 0
                    stack.pop()
                    continue
                fail(f"no function for {instance.master}/{pin}")
            missing = [instance.pins.get(name) for name in function.names
                       if instance.pins.get(name) is not None and instance.pins.get(name) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values.get(instance.pins.get(name), 0) for name in function.names}
            self.values[current] = function.evaluate(inputs, self.mask)
            self.order.append(current)
            stack.pop()
        return self.values[net]

    def pin_value(self, instance, pin, overlay=None):
        net = instance.pins.get(pin)
        if net is None:
            return 0
        if overlay and net in overlay:
            return overlay[net]
        return self.net_value(net)

    def propagate(self, forced, nets):
        """Values of the nets, in topological order, with some nets forced to other values."""
        overlay = dict(forced)
        for net in nets:
            if net in forced:
                continue
            instance, pin = self.netlist.driver[net]
            function = self.cells[instance.master].outputs[pin]
            if function is None:
                continue
            inputs = {name: self.pin_value(instance, name, overlay) for name in function.names}
            overlay[net] = function.evaluate(inputs, self.mask)
        return overlay

    def clock_gates(self, instance):
        """Clock gates above a register, through single-input cells."""
        if instance.name in self.gate_cache:
            return self.gate_cache[instance.name]
        gates = []
        net = instance.pins.get("CLK")
        for _ in range(64):
            if net is None or net not in self.netlist.driver:
                break
            driver, pin = self.netlist.driver[net]
            cell = self.cells[driver.master]
            if cell.gate:
                gates.append(driver)
                net = driver.pins.get("CLK")
            elif len(cell.inputs) == 1:
                net = driver.pins.get(cell.inputs[0])
            else:
                break
        self.gate_cache[instance.name] = gates
        return gates

    def clock_enable(self, instance, overlay=None):
        """AND of the enables of the clock gates above a register."""
        enable = self.mask
        for gate in self.clock_gates(instance):
            enable &= self.pin_value(gate, "ENA", overlay) | self.pin_value(gate, "SE", overlay)
        return enable

    def next_state(self, register, overlay=None):
        instance = self.registers[register]
        cell = self.cells[instance.master]
        inputs = {name: self.pin_value(instance, name, overlay) for name in cell.next_state.names
                  if name in cell.inputs}
        value = cell.next_state.evaluate(inputs, self.mask)
        if cell.inverted:
            value ^= self.mask
        enable = self.clock_enable(instance, overlay)
        state = self.state(register)
        return (value & enable) | (state & ~enable & self.mask)

    def state(self, register):
        instance = self.registers[register]
        cell = self.cells[instance.master]
        for pin, function in cell.outputs.items():
            if pin in instance.pins:
                output = self.values[instance.pins[pin]]
                probe = function.evaluate({cell.state: self.mask}, self.mask)
                internal = output if probe else self.mask ^ output
                return (self.mask ^ internal) if cell.inverted else internal
        return 0


class Leaves:
    """Random values of the leaves, shared by every netlist, in blocks of 64 patterns of one bias."""

    def __init__(self, width, seed):
        self.width = width
        self.random = random.Random(seed)
        self.biases = [self.random.choice((0.5, 0.125, 0.875, 0.5)) for _ in range(width // 64)]
        self.cache = {}

    def __call__(self, name):
        value = self.cache.get(name)
        if value is None:
            words = [self.random.getrandbits(self.width) for _ in range(3)]
            value = 0
            for block, bias in enumerate(self.biases):
                shift = 64 * block
                parts = [(word >> shift) & 0xFFFFFFFFFFFFFFFF for word in words]
                if bias == 0.125:
                    bits = parts[0] & parts[1] & parts[2]
                elif bias == 0.875:
                    bits = parts[0] | parts[1] | parts[2]
                else:
                    bits = parts[0]
                value |= bits << shift
            self.cache[name] = value
        return value


def liberty_paths(arguments):
    paths = []
    for item in arguments.liberty:
        if item.endswith(".txt"):
            paths += [line.strip() for line in Path(item).read_text().splitlines() if line.strip()]
        else:
            paths.append(item)
    return paths


def parse_pairs(items):
    pairs = {}
    for item in items or []:
        key, _, value = item.partition("=")
        pairs[key] = value
    return pairs


def simulate(path, cells, leaves, arguments, renames=None):
    netlist = Netlist(path, cells)
    hold = {name: int(value) for name, value in parse_pairs(arguments.hold).items()}
    return netlist, Simulation(netlist, cells, leaves, (1 << leaves.width) - 1, hold, renames or {})


# Comparison

def compare(arguments):
    cells = read_liberty(liberty_paths(arguments))
    leaves = Leaves(arguments.patterns, arguments.seed)
    renames = parse_pairs(arguments.rename)
    _, base = simulate(arguments.base, cells, leaves, arguments, renames)
    _, patched = simulate(arguments.patched, cells, leaves, arguments)
    # Leave out the spare flops that the change has not used
    for register in list(base.registers):
        if arguments.ignore and register not in renames.values() and fnmatch.fnmatchcase(register, arguments.ignore):
            del base.registers[register]
    added = sorted(set(patched.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(patched.registers))
    changed = []
    for register in sorted(set(base.registers) & set(patched.registers)):
        difference = base.next_state(register) ^ patched.next_state(register)
        if difference:
            changed.append((register, bin(difference).count("1")))
    lines = [f"# Registers of {arguments.patched} against {arguments.base}, "
             f"{arguments.patterns} random patterns (seed {arguments.seed})",
             "# kind register patterns_that_differ"]
    lines += [f"added {name} -" for name in added]
    lines += [f"removed {name} -" for name in removed]
    lines += [f"changed {name} {count}" for name, count in changed]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    say(f"{len(base.registers)} registers in the base, {len(patched.registers)} in the patched netlist")
    say(f"{len(added)} added, {len(removed)} removed, {len(changed)} changed; written to {arguments.out}")
    for line in lines[2:]:
        print("  " + line)
    if arguments.expect_same and (added or removed or changed):
        fail("the netlists differ")


# Rectification

GATE_KINDS = {
    "INV": (("A",), lambda mask, a: mask ^ a),
    "NAND2": (("A", "B"), lambda mask, a, b: mask ^ (a & b)),
    "NOR2": (("A", "B"), lambda mask, a, b: mask ^ (a | b)),
    "XOR2": (("A", "B"), lambda mask, a, b: a ^ b),
    "AOI22": (("A1", "A2", "B1", "B2"), lambda mask, a1, a2, b1, b2: mask ^ ((a1 & a2) | (b1 & b2))),
    "OAI22": (("A1", "A2", "B1", "B2"), lambda mask, a1, a2, b1, b2: mask ^ ((a1 | a2) & (b1 | b2))),
}


class Graph:
    """Fan-in and fan-out of the combinational logic of a simulated netlist."""

    def __init__(self, simulation, spare_prefix):
        self.simulation = simulation
        netlist = simulation.netlist
        cells = simulation.cells
        self.rank = {net: index for index, net in enumerate(simulation.order)}
        self.fanout = {}
        self.register_loads = {}
        self.spare = set()
        self.gated = {}
        self.observed = set(netlist.outputs)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                continue
            if instance.name.startswith(spare_prefix):
                for pin, net in instance.pins.items():
                    if pin in cell.outputs:
                        self.spare.add(net)
                continue
            if cell.next_state is not None:
                for pin in ("D", "SE", "SI"):
                    if pin in instance.pins:
                        self.register_loads.setdefault(instance.pins[pin], set()).add(instance.name)
                continue
            if cell.gate:
                continue
            if not cell.outputs or any(function is None for function in cell.outputs.values()):
                self.observed.update(net for pin, net in instance.pins.items() if pin in cell.inputs)
                continue
            outputs = [net for pin, net in instance.pins.items() if pin in cell.outputs]
            for pin, net in instance.pins.items():
                if pin in cell.inputs:
                    self.fanout.setdefault(net, set()).update(outputs)
        self.name_of = {instance.name: register for register, instance in simulation.registers.items()}
        for register, instance in simulation.registers.items():
            for gate in simulation.clock_gates(instance):
                for pin in ("ENA", "SE"):
                    if pin in gate.pins:
                        self.gated.setdefault(gate.pins[pin], set()).add(instance.name)

    def fan_in(self, nets, limit):
        """Nets of the combinational cones that end on these nets, register outputs included."""
        seen = set()
        stack = list(nets)
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen or net in self.spare:
                continue
            seen.add(net)
            if net not in self.simulation.netlist.driver:
                continue
            instance, pin = self.simulation.netlist.driver[net]
            cell = self.simulation.cells[instance.master]
            if cell.next_state is not None or cell.gate or cell.outputs.get(pin) is None:
                continue
            for name in cell.inputs:
                if name in instance.pins:
                    stack.append(instance.pins[name])
        return seen

    def fan_out(self, net, limit):
        """Driven nets and registers that a net reaches within one cycle, or None past the limit."""
        nets = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for following in self.fanout.get(current, ()):
                if following not in nets:
                    nets.add(following)
                    stack.append(following)
                    if len(nets) > limit:
                        return None, None
        registers = set()
        for current in nets:
            registers |= self.register_loads.get(current, set())
            registers |= self.gated.get(current, set())
        ordered = sorted((item for item in nets if item in self.rank), key=self.rank.get)
        self.last_observed = nets & self.observed
        return ordered, {self.name_of[name] for name in registers}


class Realizer:
    """Smallest circuit of spare gates for a target function, from a pool of available signals."""

    def __init__(self, mask, kinds):
        self.mask = mask
        self.kinds = [kind for kind in GATE_KINDS if kind in kinds]

    def search(self, target, care, pool, wide=True, depth=2):
        """pool: list of (name, value, cost); returns (cost, gates) or None."""
        distinct = {}
        for name, value, cost in pool:
            if value not in distinct or cost < distinct[value][2]:
                distinct[value] = (name, value, cost)
        pool = list(distinct.values())

        def matches(value):
            return ((value ^ target) & care) == 0

        for name, value, cost in pool:
            if matches(value):
                return cost, [("use", name)]
        found = None
        for gate, value, cost in self.one_gate(pool, small=not wide):
            if matches(value) and (found is None or cost < found[0]):
                found = (cost, [gate])
        if found or depth < 2:
            return found
        first = {}
        for gate, value, cost in self.one_gate(pool, small=True):
            if value not in distinct and (value not in first or cost < first[value][2]):
                first[value] = (("gate", gate), value, cost)
        first = list(first.values())
        second_pool = pool + first
        for gate, value, cost in self.one_gate(second_pool, small=True, need=first):
            if matches(value) and (found is None or cost < found[0]):
                found = (cost, [gate])
        return found

    def one_gate(self, pool, small=False, need=None):
        mask = self.mask
        need_names = {item[0] for item in need} if need else None
        for kind in self.kinds:
            pins, function = GATE_KINDS[kind]
            if small and len(pins) > 2:
                continue
            if len(pins) == 1:
                for name, value, cost in pool:
                    if need_names is None or name in need_names:
                        yield (kind, (name,)), function(mask, value), cost + 1
            elif len(pins) == 2:
                for index, (name_a, value_a, cost_a) in enumerate(pool):
                    for name_b, value_b, cost_b in pool[index + 1:]:
                        if need_names is not None and name_a not in need_names and name_b not in need_names:
                            continue
                        yield (kind, (name_a, name_b)), function(mask, value_a, value_b), cost_a + cost_b + 1
            else:
                for index_a, (name_a, value_a, cost_a) in enumerate(pool):
                    for name_b, value_b, cost_b in pool[index_a:]:
                        for index_c, (name_c, value_c, cost_c) in enumerate(pool):
                            for name_d, value_d, cost_d in pool[index_c:]:
                                yield ((kind, (name_a, name_b, name_c, name_d)),
                                       function(mask, value_a, value_b, value_c, value_d),
                                       cost_a + cost_b + cost_c + cost_d + 1)


def gate_count(gates):
    """Gates of a circuit from the realizer, nested gates counted once each."""
    count = 0
    for gate in gates:
        if gate[0] == "use":
            continue
        count += 1
        for name in gate[1]:
            if isinstance(name, tuple) and name[0] == "gate":
                count += gate_count([name[1]])
    return count


class Planner:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cells = read_liberty(liberty_paths(arguments))
        self.leaves = Leaves(arguments.patterns, arguments.seed)
        self.mask = (1 << arguments.patterns) - 1
        hold = {name: int(value) for name, value in parse_pairs(arguments.hold).items()}
        self.patched_netlist = Netlist(arguments.patched, self.cells)
        self.patched = Simulation(self.patched_netlist, self.cells, self.leaves, self.mask, hold, {})
        self.base_netlist = Netlist(arguments.base, self.cells)
        self.base = Simulation(self.base_netlist, self.cells, self.leaves, self.mask, hold, {})
        if arguments.new not in self.patched.registers:
            fail(f"the patched netlist has no register {arguments.new}")
        if arguments.new in self.base.registers:
            fail(f"the base already has a register {arguments.new}")
        self.new_value = self.leaves(f"register:{arguments.new}")
        self.graph = Graph(self.base, arguments.spare_prefix)
        self.realizer = Realizer(self.mask, arguments.kinds)
        self.signatures = {}
        for net, value in self.base.values.items():
            if net in self.graph.spare or net.startswith("open:"):
                continue
            self.signatures.setdefault(value, []).append(net)

    def nets_equal(self, value, exclude=()):
        return [net for net in self.signatures.get(value, []) if net not in exclude]

    def changed_registers(self):
        changed = {}
        for register in sorted(set(self.base.registers) & set(self.patched.registers)):
            target = self.patched.next_state(register)
            if target != self.base.next_state(register):
                changed[register] = target
        return changed

    def shared_pool(self, registers):
        """Base nets equal to a net, or its complement, of the patched netlist's cones of some registers."""
        graph = Graph(self.patched, "\0")
        roots = []
        for register in registers:
            instance = self.patched.registers[register]
            roots += [instance.pins[pin] for pin in ("D",) if pin in instance.pins]
        pool = set()
        for net in graph.fan_in(roots, 200000):
            value = self.patched.values.get(net)
            if value is None:
                continue
            pool.update(self.nets_equal(value))
            pool.update(self.nets_equal(self.mask ^ value))
        return sorted(pool)

    def rectify(self, net, changed_targets):
        """The values that a net must take so that every register it reaches gets its patched next state."""
        nets, registers = self.graph.fan_out(net, self.arguments.cone_limit)
        if nets is None or not (registers & set(changed_targets)):
            return None
        observed_nets = self.graph.last_observed
        allowed = []
        for value in (0, self.mask):
            overlay = self.base.propagate({net: value}, [item for item in nets if item != net])
            good = self.mask
            for register in registers:
                target = changed_targets.get(register)
                if target is None:
                    target = self.base.next_state(register)
                good &= ~(self.base.next_state(register, overlay) ^ target) & self.mask
            # Macro inputs and output ports keep their values: the change reaches registers only
            for observed in observed_nets:
                good &= ~(overlay.get(observed, self.base.values.get(observed, 0)) ^
                          self.base.values.get(observed, 0)) & self.mask
            allowed.append(good)
        if (allowed[0] | allowed[1]) != self.mask:
            return None
        must_one = self.mask & ~allowed[0]
        must_zero = self.mask & ~allowed[1]
        return nets, registers, must_one, must_zero

    def site_forms(self, net, must_one, must_zero, selects):
        """Forms x & ~n, x | n, x | (s & n) and x & ~(s & n) that the required values allow."""
        x = self.base.values[net]
        n = self.new_value
        mask = self.mask
        forms = []
        for name, value in (("and_not", x & ~n & mask), ("or", x | n)):
            if not (must_one & ~value) and not (must_zero & value):
                forms.append((name, None, value))
        if forms:
            return forms
        if not (must_zero & x):
            need = must_one & ~x & mask
            if not (need & ~n):
                for select in selects:
                    s = self.base.values[select]
                    if not (need & ~s) and not (must_zero & s & n):
                        forms.append(("or_and", select, x | (s & n)))
                        break
        if not (must_one & ~x):
            need = must_zero & x
            if not (need & ~n):
                for select in selects:
                    s = self.base.values[select]
                    if not (need & ~s) and not (must_one & s & n):
                        forms.append(("and_nand", select, x & ~(s & n) & mask))
                        break
        if forms:
            return forms

        # Build the select from two nets of the site's cone with one spare gate, where no net holds it alone
        cone = [item for item in sorted(self.graph.fan_in([net], self.arguments.select_cone))
                if item in self.base.values and item != net]
        for index, first in enumerate(cone):
            a = self.base.values[first]
            for second in cone[index + 1:]:
                b = self.base.values[second]
                for kind, s in (("NAND2", a & b), ("NOR2", mask & ~(a | b))):
                    select = ("gate", (kind, (f"net:{first}", f"net:{second}")))
                    if not (must_zero & x) and not (must_one & ~x & ~n) and not ((must_one & ~x) & ~s) \
                            and not (must_zero & s & n):
                        return [("or_and", select, x | (s & n))]
                    if not (must_one & ~x) and not (must_zero & x & ~n) and not ((must_zero & x) & ~s) \
                            and not (must_one & s & n):
                        return [("and_nand", select, x & ~(s & n) & mask)]
        return forms

    def site_pool(self, net, form, select, exclude):
        """Signals that a gate at a site may take: the net, its complement, its driver's inputs and the bit."""
        mask = self.mask
        pool = {}

        def add(name, value, cost=0):
            if name not in pool:
                pool[name] = (value, cost)

        add(f"net:{net}", self.base.values[net])
        for other in self.nets_equal(mask ^ self.base.values[net], exclude)[:2]:
            add(f"net:{other}", mask ^ self.base.values[net])
        if net in self.base_netlist.driver:
            instance, pin = self.base_netlist.driver[net]
            cell = self.cells[instance.master]
            if cell.next_state is None:
                for name in cell.inputs:
                    if name in instance.pins:
                        source = instance.pins[name]
                        add(f"net:{source}", self.base.values.get(source, 0))
                        for other in self.nets_equal(mask ^ self.base.values.get(source, 0), exclude)[:1]:
                            add(f"net:{other}", self.base.values[other])
        if isinstance(select, tuple):
            kind, (first, second) = select[1]
            a = self.base.values[first[4:]]
            b = self.base.values[second[4:]]
            add(first, a)
            add(second, b)
            add(select, mask & ~(a & b) if kind == "NAND2" else mask & ~(a | b), 1)
        elif select:
            add(f"net:{select}", self.base.values[select])
            for other in self.nets_equal(mask ^ self.base.values[select], exclude)[:1]:
                add(f"net:{other}", self.base.values[other])
        add("register", mask ^ self.new_value)
        add("low", 0)
        add("high", mask)
        return [(name, value, cost) for name, (value, cost) in pool.items()]

    def realize(self, target, care, pool, with_inverted, wide=True):
        """Realize with or without the inverted bit, which one shared inverter gives."""
        if with_inverted:
            pool = pool + [("inverted", self.new_value, 0)]
        return self.realizer.search(target, care, pool, wide)

    def plan_new_register(self, pool_nets):
        """The new register's next state as a load-enable multiplexer: load ? data : itself."""
        instance = self.patched.registers[self.arguments.new]
        cell = self.cells[instance.master]
        output = next(net for pin, net in instance.pins.items() if pin in cell.outputs)
        graph = Graph(self.patched, "\0")
        nets, _ = graph.fan_out(output, 10 ** 7)
        cofactors = []
        for state in (0, self.mask):
            probe = cell.outputs[next(pin for pin in instance.pins if pin in cell.outputs)]
            internal = (self.mask ^ state) if cell.inverted else state
            forced = {output: probe.evaluate({cell.state: internal}, self.mask)}
            overlay = self.patched.propagate(forced, [item for item in nets if item != output])
            inputs = {name: self.patched.pin_value(instance, name, overlay) for name in cell.next_state.names
                      if name in cell.inputs}
            value = cell.next_state.evaluate(inputs, self.mask)
            cofactors.append((self.mask ^ value) if cell.inverted else value)
        low, high = cofactors
        load = low | (self.mask & ~high)
        say(f"new register: loads in {bin(load).count('1')} of {self.arguments.patterns} patterns")
        pool = [(f"net:{net}", self.base.values[net], 0) for net in pool_nets]
        pool += [("low", 0, 0), ("high", self.mask, 0)]
        circuits = {}
        for with_inverted in (False, True):
            load_circuit = self.realize(load, self.mask, pool, with_inverted, wide=False)
            unload_circuit = self.realize(self.mask ^ load, self.mask, pool, with_inverted, wide=False)
            data_circuit = self.realize(self.mask ^ low, load, pool, with_inverted, wide=False)
            if not (load_circuit and unload_circuit and data_circuit):
                circuits[with_inverted] = None
                continue
            gates = [("AOI22", (("sub", load_circuit[1]), ("sub", data_circuit[1]),
                                ("sub", unload_circuit[1]), "register"))]
            cost = 1 + sum(gate_count(circuit[1]) for circuit in (load_circuit, unload_circuit, data_circuit))
            circuits[with_inverted] = (cost, gates)
        return circuits

    def run(self):
        arguments = self.arguments
        changed_targets = self.changed_registers()
        self.changed = sorted(changed_targets)
        say(f"{len(self.changed)} registers change; searching their cones for single nets to rectify")
        pool_nets = self.shared_pool(self.changed + [arguments.new])
        say(f"{len(pool_nets)} base nets are shared with the patched cones")
        roots = []
        for register in self.changed:
            instance = self.base.registers[register]
            roots += [instance.pins[pin] for pin in ("D",) if pin in instance.pins]
        candidates = sorted(self.graph.fan_in(roots, arguments.cone_limit * 20))
        say(f"{len(candidates)} candidate nets")
        # Take selects from the nets that both netlists share first, then from the base's own cone nets, since
        # synthesis of the patched RTL may build the base's decodes anew, so that no shared net holds them
        selects = [net for net in pool_nets if net in self.base.values]
        selects += [net for net in candidates if net in self.base.values and net not in set(selects)]
        sites = []
        for index, net in enumerate(candidates):
            if index and index % 200 == 0:
                say(f"{index} of {len(candidates)} candidates tried, {len(sites)} rectifications so far")
            result = self.rectify(net, changed_targets)
            if result is None:
                continue
            nets, registers, must_one, must_zero = result
            covered = registers & set(self.changed)
            for form, select, value in self.site_forms(net, must_one, must_zero, selects):
                sites.append({"net": net, "form": form, "select": select, "value": value,
                              "covers": covered, "cone": set(nets)})
        say(f"{len(sites)} single-net rectifications found")

        # Cover the changed registers with the fewest sites, each with its cheapest gates
        new_register = self.plan_new_register(self.shared_pool([arguments.new]))
        best = None
        uncovered = {}
        for with_inverted in (False, True):
            chosen = []
            remaining = set(self.changed)
            total = 0 if new_register[with_inverted] is None else new_register[with_inverted][0]
            if new_register[with_inverted] is None:
                continue
            priced = []
            for site in sites:
                pool = self.site_pool(site["net"], site["form"], site["select"], site["cone"])
                circuit = self.realize(site["value"], self.mask, pool, with_inverted)
                if circuit:
                    priced.append((site, circuit))
            # Prefer, among sites of equal cover and cost, the one nearest the registers that start the cone,
            # so that the new gates sit off the end of its paths, where the slack is least
            while remaining:
                options = [(len(site["covers"] & remaining), -gate_count(circuit[1]),
                            -self.graph.rank.get(site["net"], -1), site["net"], site, circuit)
                           for site, circuit in priced if site["covers"] & remaining
                           and not (site["covers"] - remaining)]
                if not options:
                    break
                site, circuit = max(options, key=lambda item: item[:4])[4:]
                chosen.append((site, circuit))
                remaining -= site["covers"]
                total += gate_count(circuit[1])
            if remaining:
                uncovered[with_inverted] = remaining
                continue
            if with_inverted:
                total += 1
            if best is None or total < best[0]:
                best = (total, with_inverted, chosen, new_register[with_inverted])
        if best is None:
            for with_inverted, remaining in uncovered.items():
                kind = "with" if with_inverted else "without"
                say(f"{kind} the inverted bit, {len(remaining)} registers stay uncovered, such as "
                    f"{', '.join(sorted(remaining)[:4])}")
            fail("no cover of the changed registers by single-net rectifications with spare gates")
        self.write(best, sites)

    def write(self, best, sites):
        total, with_inverted, chosen, new_register = best
        gates = []
        names = {}

        def emit(gate, move=None):
            if gate[0] == "use":
                return "gate:gate1" if gate[1] == "inverted" else gate[1]
            kind, inputs = gate
            resolved = []
            for item in inputs:
                if isinstance(item, tuple) and item[0] == "gate":
                    resolved.append(emit(item[1]))
                elif isinstance(item, tuple) and item[0] == "sub":
                    resolved.append(emit(item[1][0]))
                elif item == "inverted":
                    resolved.append("gate:gate1")
                else:
                    resolved.append(item)
            key = (kind, tuple(resolved), move)
            if key not in names:
                name = f"gate{len(gates) + 1}"
                names[key] = f"gate:{name}"
                pins = GATE_KINDS[kind][0]
                gates.append((name, kind, list(zip(pins, resolved)), move))
            return names[key]

        if with_inverted:
            gates.append(("gate1", "INV", [("A", "register")], None))
            names[("INV", ("register",), None)] = "gate:gate1"
        data = emit(new_register[1][0])
        rows = []
        for site, circuit in chosen:
            output = emit(circuit[1][0], move=site["net"])
            rows.append((site, output))
        lines = ["# ECO plan: spare gates to build, written by scripts/eco_cones.py plan",
                 f"# {self.arguments.patched} against {self.arguments.base}, "
                 f"{self.arguments.patterns} patterns (seed {self.arguments.seed})",
                 f"set eco_plan(register) {{{self.arguments.new}}}",
                 f"set eco_plan(data) {{{data}}}",
                 "set eco_plan(gates) {"]
        for name, kind, pins, move in gates:
            text = " ".join(f"{pin} {{{value}}}" for pin, value in pins)
            lines.append(f"  {{{name} {kind} {{{text}}} {{{move or ''}}}}}")
        lines.append("}")
        Path(self.arguments.out).write_text("\n".join(lines) + "\n")
        report = [f"# Rectification of {self.arguments.patched} on {self.arguments.base}",
                  f"# {total} spare gates; the new register's bit is taken {'with' if with_inverted else 'without'} "
                  "a shared inverter",
                  "# site form select registers gate"]
        for site, output in rows:
            report.append(f"{site['net']} {site['form']} {site['select'] or '-'} {len(site['covers'])} {output}")
        report.append("# every single-net rectification found: net form select registers")
        for site in sorted(sites, key=lambda item: (-len(item["covers"]), item["net"])):
            report.append(f"{site['net']} {site['form']} {site['select'] or '-'} {len(site['covers'])}")
        Path(self.arguments.report).write_text("\n".join(report) + "\n")
        say(f"plan: {total} spare gates, {len(rows)} sites, written to {self.arguments.out}")
        for line in report[2:2 + len(rows) + 1]:
            print("  " + line)
        for name, kind, pins, move in gates:
            print(f"  {name} {kind} {' '.join(f'{pin}={value}' for pin, value in pins)}"
                  + (f" takes the loads of {move}" if move else ""))


def plan(arguments):
    Planner(arguments).run()



def main():
    parser = argparse.ArgumentParser(description="Register cones of a functional ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="list added, removed and changed registers")
    command.add_argument("--base", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--hold", nargs="*", help="input ports held at a value, such as scan_en=0")
    command.add_argument("--rename", nargs="*", help="base register names, as BASE=PATCHED")
    command.add_argument("--ignore", help="base registers left out unless renamed, such as spare_*")
    command.add_argument("--patterns", type=int, default=16384)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--expect-same", action="store_true")
    command.add_argument("--out", required=True)
    command = commands.add_parser("plan", help="find the nets to rectify and the spare gates that do it")
    command.add_argument("--base", required=True, help="the base layout's netlist")
    command.add_argument("--patched", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--hold", nargs="*")
    command.add_argument("--new", required=True, help="the patched netlist's name of the new register")
    command.add_argument("--spare-prefix", default="spare_")
    command.add_argument("--kinds", nargs="+", default=["INV", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2"])
    command.add_argument("--cone-limit", type=int, default=4000)
    command.add_argument("--select-cone", type=int, default=200, help="nets of a site's cone for a built select")
    command.add_argument("--patterns", type=int, default=16384)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.patterns % 64:
        fail("the pattern count must be a multiple of 64")
    if arguments.command == "compare":
        compare(arguments)
    else:
        plan(arguments)


if __name__ == "__main__":
    main()
