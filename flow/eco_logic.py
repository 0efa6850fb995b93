# Netlist reading and logic simulation

import random
import re
from collections import defaultdict


# Liberty cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.gate = None
        self.latch = False
        self.macro = False

    @property
    def kind(self):
        if self.gate:
            return "gate"
        if self.state or self.latch:
            return "flop"
        if self.macro or any(pin not in self.functions for pin in self.outputs):
            return "macro"
        if not self.outputs:
            return "physical"
        return "logic"


LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff|latch|type)\s*\(\s*"?([^")]*)"?\s*\)\s*\{'
    r'|\b(direction|function|next_state|clocked_on|clear|preset|bus_type|bit_width|bit_from|bit_to'
    r'|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin'
    r'|clock_gate_out_pin|clock|memory)\s*:\s*"?([^";]*)"?\s*;'
    r'|\b(memory)\s*\(')


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, keyed by name; the first file that has a cell gives it."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        types = {}
        buses = {}
        cell = pin = None
        group = None
        width_name = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip()
                if kind == "cell":
                    skip = name in cells or (wanted is not None and name not in wanted)
                    cell = None if skip else Cell(name)
                    if cell:
                        cells[name] = cell
                    pin = None
                    group = "cell"
                elif kind == "type":
                    width_name = name
                    types[name] = [0, 0, 0]
                    group = "type"
                elif cell is None:
                    continue
                elif kind == "ff":
                    cell.state = name.split(",")[0].strip()
                    group = "ff"
                elif kind == "latch":
                    cell.latch = True
                    group = "latch"
                elif kind == "bus":
                    pin = name
                    group = "bus"
                elif kind == "pin":
                    if pin and group in ("bus", "buspin") and name.startswith(pin + "["):
                        group = "buspin"
                        continue
                    pin = name
                    group = "pin"
                continue
            if match.group(5):
                if cell:
                    cell.macro = True
                continue
            key, value = match.group(3), match.group(4).strip()
            if group == "type" and key in ("bit_width", "bit_from", "bit_to"):
                types[width_name][("bit_width", "bit_from", "bit_to").index(key)] = int(value)
                continue
            if cell is None:
                continue
            if group == "ff":
                if key == "next_state":
                    cell.next_state = value
                elif key == "clear":
                    cell.clear = value
                elif key == "preset":
                    cell.preset = value
                continue
            if key == "clock_gating_integrated_cell":
                cell.gate = {"kind": value}
                continue
            if group not in ("pin", "bus") or pin is None:
                continue
            if group == "bus" and key == "bus_type":
                width, first, last = types[value]
                step = -1 if first > last else 1
                buses[pin] = [f"{pin}[{index}]" for index in range(first, last + step, step)]
                continue
            if key == "direction":
                if value == "input":
                    cell.inputs += buses.get(pin, [pin])
                elif value == "output":
                    cell.outputs += buses.get(pin, [pin])
            elif key == "function":
                cell.functions[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif key.startswith("clock_gate_") and value == "true" and cell.gate is not None:
                cell.gate[key] = pin
    return cells


# Boolean functions of Liberty as Python
def compile_function(text, variables):
    """Python expression over the named variables and the mask M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = variables[token]
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + "&".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + "^".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + "|".join(terms) + ")"

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return result


def function_pins(text):
    return sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text)))


# Structural Verilog
VERILOG_TOKEN = re.compile(
    r"\\(\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([()\[\]{}.,;:=#])|(\S)", re.S)


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("id", match.group(1))
        elif match.group(2) is not None:
            yield ("id", match.group(2))
        elif match.group(3) is not None:
            yield ("num", match.group(3))
        elif match.group(4) is not None:
            yield ("p", match.group(4))
        elif match.group(5) is not None:
            raise ValueError(f"unexpected character {match.group(5)!r} in netlist")


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
    else:
        size, rest = text.split("'")
        base = rest.lstrip("sS")
        radix = {"b": 2, "h": 16, "d": 10, "o": 8}[base[0].lower()]
        digits = base[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            digits = re.sub(r"[xXzZ]", "0", digits)
        value, width = int(digits, radix), int(size) if size else 32
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]


def read_verilog(path):
    with open(path) as handle:
        tokens = list(verilog_tokens(handle.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token[1]!r}")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def expression(module):
        token = take()
        if token[1] == "{":
            bits = []
            while True:
                bits += expression(module)
                if take()[1] == "}":
                    return bits
        if token[0] == "num":
            return constant_bits(token[1])
        name = token[1]
        if peek() == "[":
            take()
            first = int(take()[1])
            if peek() == ":":
                take()
                last = int(take()[1])
                take("]")
                step = -1 if first > last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    while position < len(tokens):
        take("module")
        module = Module(take()[1])
        modules[module.name] = module
        if peek() == "(":
            take()
            while peek() != ")":
                token = take()
                if token[0] == "id":
                    module.ports.append(token[1])
            take(")")
        take(";")
        while peek() != "endmodule":
            word = take()[1]
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = None
                if peek() == "[":
                    take()
                    first = int(take()[1])
                    take(":")
                    last = int(take()[1])
                    take("]")
                    span = (first, last)
                while True:
                    name = take()[1]
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if take()[1] == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                cell, name = word, take()[1]
                if name == "#":
                    raise ValueError(f"{path}: parameters on {cell} are not supported")
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = [] if peek() == ")" else expression(module)
                    take(")")
                    pins[pin] = bits
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
    return modules


# Flat netlists
class Netlist:
    """A flat netlist: instances of leaf cells on nets named as in the top."""

    def __init__(self):
        self.instances = {}
        self.inputs = []
        self.outputs = []

    @classmethod
    def read(cls, path, top=None):
        modules = read_verilog(path)
        if top is None:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise ValueError(f"{path}: cannot tell the top module among {tops}")
            top = tops[0]
        netlist = cls()
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        def join(upper, lower):
            upper, lower = find(upper), find(lower)
            if upper != lower:
                if lower.startswith("1'b"):
                    upper, lower = lower, upper
                parent[lower] = upper

        def local(prefix, bit):
            return bit if bit.startswith("1'b") else prefix + bit

        leaves = []

        def expand(module, prefix):
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    join(local(prefix, source), local(prefix, target))
            for cell, name, pins in module.instances:
                if cell in modules:
                    child = modules[cell]
                    child_prefix = f"{prefix}{name}/"
                    for port, bits in pins.items():
                        for formal, actual in zip(child.bits(port), bits):
                            join(local(prefix, actual), child_prefix + formal)
                    expand(child, child_prefix)
                else:
                    leaves.append((cell, prefix + name, {pin: [local(prefix, bit) for bit in bits]
                                                         for pin, bits in pins.items()}))

        top_module = modules[top]
        expand(top_module, "")
        for port in top_module.ports:
            direction = top_module.directions.get(port)
            for bit in top_module.bits(port):
                (netlist.inputs if direction == "input" else netlist.outputs).append(bit)
        for cell, name, pins in leaves:
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat[pin] = find(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        flat[f"{pin}[{len(bits) - 1 - index}]"] = find(bit)
            netlist.instances[name] = (cell, flat)
        netlist.output_nets = {port: find(port) for port in netlist.outputs}
        netlist.input_nets = {port: find(port) for port in netlist.inputs}
        return netlist


# Bit-parallel simulation
class Simulation:
    """Evaluates a flat netlist on words of random patterns.

    Sources are input ports, register states and macro outputs, each named by a
    key (P:port, S:instance, M:instance/pin) so that two netlists share them."""

    def __init__(self, netlist, library, constants=None, ignore=()):
        self.netlist = netlist
        self.library = library
        self.constants = constants or {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.logic = []
        missing = set()
        for name, (cell_name, pins) in netlist.instances.items():
            if name in ignore:
                continue
            cell = library.get(cell_name)
            if cell is None:
                missing.add(cell_name)
                continue
            kind = cell.kind
            if kind == "physical":
                continue
            if cell.latch:
                raise ValueError(f"latch {name} ({cell_name}) is not supported")
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None:
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None:
                    self.loads[net].append((name, pin))
            if kind == "flop":
                self.registers[name] = cell
            elif kind == "gate":
                self.gates[name] = cell
            elif kind == "macro":
                self.macros[name] = cell
            else:
                self.logic.append(name)
        if missing:
            raise ValueError(f"cells without a Liberty function: {' '.join(sorted(missing))}")
        for port, net in netlist.input_nets.items():
            self.drivers.setdefault(net, ("", port))
        self.order = self._levelize()
        self._programs = {}

    def _levelize(self):
        pending = {}
        users = defaultdict(list)
        for name in self.logic:
            cell_name, pins = self.netlist.instances[name]
            cell = self.library[cell_name]
            nets = {pins[pin] for pin in cell.inputs if pins.get(pin) is not None}
            waiting = 0
            for net in nets:
                driver = self.drivers.get(net)
                if driver and driver[0] and self.library[self.netlist.instances[driver[0]][0]].kind == "logic":
                    waiting += 1
                    users[driver[0]].append(name)
            pending[name] = waiting
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            looped = [name for name, count in pending.items() if count > 0][:5]
            raise ValueError(f"combinational loop through {' '.join(looped)}")
        return order

    def program(self, cell_name, text):
        key = (cell_name, text)
        if key not in self._programs:
            pins = function_pins(text)
            variables = {pin: f"v[{index}]" for index, pin in enumerate(pins)}
            self._programs[key] = (pins, eval(f"lambda v, M: {compile_function(text, variables)}"))
        return self._programs[key]

    def sources(self):
        keys = [f"P:{port}" for port in self.netlist.inputs]
        keys += [f"S:{name}" for name in self.registers]
        for name, cell in self.macros.items():
            keys += [f"M:{name}/{pin}" for pin in cell.outputs]
        return keys

    def run(self, values, mask, overrides=None):
        """Net values for source values; overrides force given nets."""
        nets = {"1'b0": 0, "1'b1": mask}
        for port, net in self.netlist.input_nets.items():
            if port in self.constants:
                nets[net] = mask if self.constants[port] else 0
            else:
                nets[net] = values.get(f"P:{port}", 0)
        for name, cell in self.registers.items():
            state = values.get(f"S:{name}", 0)
            pins = self.netlist.instances[name][1]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None:
                    program = self.program(cell.name, cell.functions[pin])
                    local = {cell.state: state, cell.state + "N": mask ^ state}
                    nets[net] = program[1]([local.get(p, 0) for p in program[0]], mask)
        for name, cell in self.macros.items():
            pins = self.netlist.instances[name][1]
            for pin in cell.outputs:
                if pins.get(pin) is not None:
                    nets[pins[pin]] = values.get(f"M:{name}/{pin}", 0)
        for name, cell in self.gates.items():
            pins = self.netlist.instances[name][1]
            out = pins.get(cell.gate.get("clock_gate_out_pin"))
            if out is not None:
                nets[out] = nets.get(pins.get(cell.gate.get("clock_gate_clock_pin")), 0)
        if overrides:
            nets.update(overrides)
        self.evaluate(nets, mask, self.order, overrides)
        return nets

    def evaluate(self, nets, mask, order, overrides=None, pin_overrides=None):
        instances = self.netlist.instances
        library = self.library
        for name in order:
            cell_name, pins = instances[name]
            cell = library[cell_name]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None or (overrides and net in overrides):
                    continue
                inputs, function = self.program(cell_name, cell.functions[pin])
                if pin_overrides:
                    words = [self.pin_value(nets, name, p, pin_overrides) for p in inputs]
                else:
                    words = [nets.get(pins.get(p), 0) for p in inputs]
                nets[net] = function(words, mask)

    def pin_value(self, nets, name, pin, overrides=None):
        """Value at an input pin; overrides maps (instance, pin) to a value."""
        if overrides and (name, pin) in overrides:
            return overrides[(name, pin)]
        return nets.get(self.netlist.instances[name][1].get(pin), 0)

    def clock_path(self, net):
        """Port, inversion and gate enables on the way back from a clock net."""
        inverted = 0
        enables = []
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", inverted, enables)
            name, pin = driver
            if not name:
                return (pin, inverted, enables)
            cell_name, pins = self.netlist.instances[name]
            cell = self.library[cell_name]
            if cell.kind == "gate":
                enables.append([(name, cell.gate.get("clock_gate_enable_pin")),
                                (name, cell.gate.get("clock_gate_test_pin"))])
                net = pins.get(cell.gate.get("clock_gate_clock_pin"))
                continue
            if cell.kind == "logic" and len(cell.inputs) == 1:
                text = cell.functions[pin].replace(" ", "")
                source = cell.inputs[0]
                if text in (source, f"({source})"):
                    net = pins.get(source)
                    continue
                if text in (f"!{source}", f"(!{source})"):
                    inverted ^= 1
                    net = pins.get(source)
                    continue
            return (f"cell {cell_name}", inverted, enables)
        return ("loop", inverted, enables)

    def points(self, nets, values, mask, overrides=None, ignore_ports=()):
        """Compare points: register next states and controls, clocks, macro inputs, outputs.

        A clock gate counts as the enable of its registers, so that a register
        behind a gate and one with the enable in its data compare equal."""
        points = {}
        for name, cell in self.registers.items():
            pins = self.netlist.instances[name][1]
            source, inverted, enable = self.clock_value(nets, pins.get("CLK"), mask, overrides)
            points[f"CK:{name}"] = (source, inverted)
            state = values.get(f"S:{name}", 0)
            for key, text in (("D", cell.next_state), ("CLR", cell.clear), ("SET", cell.preset)):
                if text:
                    inputs, function = self.program(cell.name, text)
                    value = function([self.pin_value(nets, name, p, overrides) for p in inputs], mask)
                    if key == "D":
                        value = (enable & value) | (~enable & state & mask)
                    points[f"{key}:{name}"] = value
        for name, cell in self.macros.items():
            pins = self.netlist.instances[name][1]
            enable = mask
            for pin in cell.inputs:
                if pin in cell.clock_pins:
                    source, inverted, enable = self.clock_value(nets, pins.get(pin), mask, overrides)
                    points[f"CK:{name}/{pin}"] = (source, inverted, enable)
            for pin in cell.inputs:
                if pin not in cell.clock_pins:
                    points[f"MI:{name}/{pin}"] = self.pin_value(nets, name, pin, overrides)
        for port, net in self.netlist.output_nets.items():
            if not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in ignore_ports):
                points[f"PO:{port}"] = nets.get(net, 0)
        return points

    def point_nets(self):
        """Nets that each compare point reads."""
        found = defaultdict(set)
        for name, cell in self.registers.items():
            pins = self.netlist.instances[name][1]
            clock = self.clock_path(pins.get("CLK"))
            gate_nets = {self.netlist.instances[gate][1].get(pin) for pins_of_gate in clock[2] for gate, pin in pins_of_gate}
            for key, text in (("D", cell.next_state), ("CLR", cell.clear), ("SET", cell.preset)):
                if text:
                    found[f"{key}:{name}"] = {pins.get(pin) for pin in function_pins(text)} | gate_nets
        for name, cell in self.macros.items():
            pins = self.netlist.instances[name][1]
            for pin in cell.inputs:
                found[f"MI:{name}/{pin}"] = {pins.get(pin)}
        for port, net in self.netlist.output_nets.items():
            found[f"PO:{port}"] = {net}
        return found

    def clock_value(self, nets, net, mask, overrides=None):
        if not hasattr(self, "_clock_paths"):
            self._clock_paths = {}
        if net not in self._clock_paths:
            self._clock_paths[net] = self.clock_path(net)
        source, inverted, enables = self._clock_paths[net]
        enable = mask
        for gate_pins in enables:
            value = 0
            for name, pin in gate_pins:
                if pin is not None:
                    value |= self.pin_value(nets, name, pin, overrides)
            enable &= value
        return (source, inverted, enable)


    # Justification of rare values
    def _prepare_justify(self):
        if hasattr(self, "_source_of"):
            return
        self._source_of = {}
        for port, net in self.netlist.input_nets.items():
            self._source_of[net] = (f"P:{port}", 0)
        for name, cell in self.registers.items():
            pins = self.netlist.instances[name][1]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None:
                    text = cell.functions[pin].replace(" ", "").strip("()")
                    inverted = {cell.state: 0, cell.state + "N": 1, "!" + cell.state: 1}.get(text)
                    if inverted is not None:
                        self._source_of[net] = (f"S:{name}", inverted)
        for name, cell in self.macros.items():
            pins = self.netlist.instances[name][1]
            for pin in cell.outputs:
                if pins.get(pin) is not None:
                    self._source_of[pins[pin]] = (f"M:{name}/{pin}", 0)
        self._tables = {}

    def _table(self, cell_name, text):
        key = (cell_name, text)
        if key not in self._tables:
            inputs, function = self.program(cell_name, text)
            self._tables[key] = (inputs, [function([(combo >> index) & 1 for index in range(len(inputs))], 1)
                                          for combo in range(1 << len(inputs))])
        return self._tables[key]

    def _value3(self, net, state):
        """0, 1 or None (not yet decided) under the partial assignment of state."""
        known = state["known"]
        if net in known:
            return known[net]
        if state["unknown"].get(net) == state["version"]:
            return None
        if net is None or net == "1'b0":
            return 0
        if net == "1'b1":
            return 1
        value = None
        source = self._source_of.get(net)
        driver = self.drivers.get(net)
        if source:
            key, inverted = source
            if key.startswith("P:") and key[2:] in self.constants:
                value = self.constants[key[2:]]
            elif key in state["assigned"]:
                value = state["assigned"][key] ^ inverted
        elif driver is None:
            value = 0
        else:
            name, pin = driver
            cell_name, pins = self.netlist.instances[name]
            cell = self.library[cell_name]
            if cell.kind == "logic":
                inputs, table = self._table(cell_name, cell.functions[pin])
                fixed, free = 0, []
                for index, input_pin in enumerate(inputs):
                    input_value = self._value3(pins.get(input_pin), state)
                    if input_value is None:
                        free.append(index)
                    elif input_value:
                        fixed |= 1 << index
                results = set()
                for choice in range(1 << len(free)):
                    combo = fixed
                    for position, index in enumerate(free):
                        if (choice >> position) & 1:
                            combo |= 1 << index
                    results.add(table[combo])
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    value = results.pop()
        if value is None:
            state["unknown"][net] = state["version"]
        else:
            known[net] = value
        return value

    def justify(self, net, value, state, generator):
        """Assign sources so that the net takes the value; False if no way was found in the budget."""
        current = self._value3(net, state)
        if current is not None:
            return current == value
        state["steps"] -= 1
        if state["steps"] < 0:
            return False
        source = self._source_of.get(net)
        if source:
            key, inverted = source
            state["assigned"][key] = value ^ inverted
            state["journal"].append(key)
            state["version"] += 1
            return True
        name, pin = self.drivers[net]
        cell_name, pins = self.netlist.instances[name]
        if self.library[cell_name].kind != "logic":
            return False
        inputs, table = self._table(cell_name, self.library[cell_name].functions[pin])
        values = [self._value3(pins.get(input_pin), state) for input_pin in inputs]
        choices = [combo for combo in range(len(table)) if table[combo] == value
                   and all(known_value is None or ((combo >> index) & 1) == known_value
                           for index, known_value in enumerate(values))]
        generator.shuffle(choices)
        order = [index for index, known_value in enumerate(values) if known_value is None]
        for combo in choices:
            mark = len(state["journal"])
            generator.shuffle(order)
            if all(self.justify(pins.get(inputs[index]), (combo >> index) & 1, state, generator) for index in order):
                return True
            # Take back the assignments of the failed choice
            for key in state["journal"][mark:]:
                del state["assigned"][key]
            del state["journal"][mark:]
            state["known"].clear()
            state["version"] += 1
            if state["steps"] < 0:
                return False
        return False

    def rare_patterns(self, nets, mask, targets, generator, limit=8, per_net=4, tries=12, budget=3000):
        """Source assignments that give each rarely toggled target net its rare value."""
        self._prepare_justify()
        width = mask.bit_length()
        patterns = []
        missed = []
        for net in targets:
            word = nets.get(net)
            if word is None or net in self._source_of or net not in self.drivers:
                continue
            ones = bin(word).count("1")
            if limit < ones < width - limit:
                continue
            rare = 1 if ones <= limit else 0
            found = 0
            for _ in range(tries):
                state = {"assigned": {}, "journal": [], "known": {}, "unknown": {}, "version": 0, "steps": budget}
                if self.justify(net, rare, state, generator):
                    patterns.append(state["assigned"])
                    found += 1
                    if found == per_net:
                        break
            if not found:
                missed.append(net)
        return patterns, missed

    def fanout(self, nets, stop=None):
        """Nets reached forward from the given nets through logic cells."""
        reached = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, ()):
                cell_name, pins = self.netlist.instances[name]
                cell = self.library[cell_name]
                if cell.kind != "logic":
                    continue
                for output in cell.outputs:
                    out = pins.get(output)
                    if out is not None and out not in reached:
                        reached.add(out)
                        pending.append(out)
        return reached


# Random patterns
def bus_groups(keys):
    """Source keys grouped by bus, each as a list of (index, key)."""
    groups = defaultdict(list)
    for key in keys:
        base = re.sub(r"\$.*$", "", key)
        found = re.fullmatch(r"(.*)\[(\d+)\]", base)
        if found:
            groups[found.group(1)].append((int(found.group(2)), key))
        else:
            groups[base].append((0, key))
    return groups


def random_patterns(keys, rounds, width, seed):
    """Source values over rounds of patterns.

    Each round gives every bus its own form: plain random bits, a small number,
    mostly ones or mostly zeros, so that wide decodes and compares are also
    reached, which uniform patterns almost never do."""
    generator = random.Random(seed)
    values = {key: 0 for key in keys}
    groups = bus_groups(keys)
    for round_index in range(rounds):
        shift = round_index * width
        for base, members in groups.items():
            form = generator.choice(("plain", "plain", "small", "small", "ones", "zeros", "sparse", "dense"))
            limit = generator.randint(1, 6)
            for index, key in members:
                bits = generator.getrandbits(width)
                if form == "small" and index >= limit:
                    bits = 0
                elif form == "ones":
                    bits |= generator.getrandbits(width) | generator.getrandbits(width)
                elif form == "zeros":
                    bits &= generator.getrandbits(width) & generator.getrandbits(width)
                elif form == "sparse":
                    bits &= generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width)
                elif form == "dense":
                    bits |= generator.getrandbits(width) | generator.getrandbits(width) | generator.getrandbits(width)
                values[key] |= bits << shift
    return values, (1 << (rounds * width)) - 1


def add_patterns(values, mask, patterns, generator):
    """Values widened by the given assignments, other sources drawn at random."""
    count = len(patterns)
    width = mask.bit_length()
    added = {key: generator.getrandbits(count) for key in values}
    for index, assigned in enumerate(patterns):
        bit = 1 << index
        for key, value in assigned.items():
            if key in added:
                added[key] = added[key] | bit if value else added[key] & ~bit
    merged = {key: values[key] | (added[key] << width) for key in values}
    return merged, (1 << (width + count)) - 1


def free_spares(netlist, library, pattern):
    """Instances named like the pattern whose inputs are all on tie cells."""
    ties = set()
    for name, (cell_name, pins) in netlist.instances.items():
        cell = library.get(cell_name)
        if cell and cell.kind == "logic" and not cell.inputs:
            ties.update(pins.get(pin) for pin in cell.outputs)
    regex = re.compile(pattern.replace("*", ".*"))
    spares = set()
    for name, (cell_name, pins) in netlist.instances.items():
        cell = library.get(cell_name)
        if cell is None or not regex.fullmatch(name) or not cell.inputs:
            continue
        if all(pins.get(pin) in ties for pin in cell.inputs):
            spares.add(name)
    return spares


# And-inverter graphs for proofs
class Aig:
    """A structurally hashed and-inverter graph, written as binary AIGER."""

    def __init__(self):
        self.inputs = []
        self.input_literals = {}
        self.ands = []
        self.hashed = {}
        self.variables = 0
        self.true = Literal(self, 1)

    def input(self, key):
        if key not in self.input_literals:
            self.variables += 1
            self.input_literals[key] = 2 * self.variables
            self.inputs.append(key)
        return Literal(self, self.input_literals[key])

    def conjunction(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1:
            return right
        if right == 1 or left == right:
            return left
        key = (min(left, right), max(left, right))
        if key not in self.hashed:
            self.variables += 1
            self.hashed[key] = 2 * self.variables
            self.ands.append((2 * self.variables, key[1], key[0]))
        return self.hashed[key]

    def write(self, path, outputs):
        """Write the cone of the outputs, inputs first as AIGER wants."""
        used = set()
        drivers = {lhs: (a, b) for lhs, a, b in self.ands}
        pending = [literal & ~1 for literal in outputs]
        while pending:
            literal = pending.pop()
            if literal in used or literal < 2:
                continue
            used.add(literal)
            if literal in drivers:
                pending += [drivers[literal][0] & ~1, drivers[literal][1] & ~1]
        numbers = {0: 0}
        for index, key in enumerate(self.inputs):
            numbers[self.input_literals[key]] = 2 * (index + 1)
        count = len(self.inputs)
        kept = []
        for lhs, a, b in self.ands:
            if lhs in used:
                count += 1
                numbers[lhs] = 2 * count
                kept.append((lhs, a, b))

        def renumber(literal):
            return numbers[literal & ~1] | (literal & 1)

        with open(path, "wb") as handle:
            handle.write(f"aig {count} {len(self.inputs)} 0 {len(outputs)} {len(kept)}\n".encode())
            for literal in outputs:
                handle.write(f"{renumber(literal)}\n".encode())
            for lhs, a, b in kept:
                lhs, a, b = renumber(lhs), renumber(a), renumber(b)
                a, b = max(a, b), min(a, b)
                for delta in (lhs - a, a - b):
                    while delta & ~0x7F:
                        handle.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))


class Literal:
    """A literal of an Aig that takes the operators of the simulation words."""

    def __init__(self, aig, literal):
        self.aig = aig
        self.literal = literal

    def _other(self, other):
        if isinstance(other, Literal):
            return other.literal
        if other == 0:
            return 0
        raise ValueError(f"cannot combine a literal with {other!r}")

    def __and__(self, other):
        return Literal(self.aig, self.aig.conjunction(self.literal, self._other(other)))

    __rand__ = __and__

    def __or__(self, other):
        return Literal(self.aig, self.aig.conjunction(self.literal ^ 1, self._other(other) ^ 1) ^ 1)

    __ror__ = __or__

    def __xor__(self, other):
        left, right = self.literal, self._other(other)
        both = self.aig.conjunction(left, right)
        neither = self.aig.conjunction(left ^ 1, right ^ 1)
        return Literal(self.aig, self.aig.conjunction(both ^ 1, neither ^ 1))

    __rxor__ = __xor__

    def __invert__(self):
        return Literal(self.aig, self.literal ^ 1)


def literal_of(value):
    return value.literal if isinstance(value, Literal) else (1 if value else 0)
