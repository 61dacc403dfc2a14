#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import random
import re
import sys
import time
from collections import defaultdict


def fail(message):
    raise SystemExit(f"eco_patch: {message}")


def log(message):
    print(f"[{time.time() - START:7.1f}s] {message}", file=sys.stderr, flush=True)


START = time.time()

# LIBERTY

LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|bus|type|ff|latch)\s*\(\s*"?([^)"]*?)"?\s*\)'
    r'|\b(area|direction|function|next_state|clocked_on|bus_type|bit_from|bit_to|clock'
    r'|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin'
    r'|clock_gate_clock_pin)\s*:\s*("[^"]*"|[^;\n]*);?')


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.ff = None
        self.latch = False
        self.icg = False
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.next_state = None
        self.inverting = False
        self.clock_pins = []


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        cell = pin = kind = None
        bus_type = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, key, value = match.groups()
            if group == "cell":
                cell = Cell(argument.strip())
                if cell.name in cells:
                    cell = Cell(cell.name)
                    kind = "skip"
                else:
                    cells[cell.name] = cell
                    kind = "cell"
                pin = None
            elif group == "type":
                bus_type = types.setdefault(argument.strip(), {})
                kind = "type"
            elif group in ("pin", "bus") and kind in ("cell", "pin", "bus", "ff"):
                pin = cell.pins.setdefault(argument.strip(), {"bus": group == "bus"})
                kind = "pin"
            elif group == "ff" and cell is not None and kind != "skip":
                cell.ff = {"state": [name.strip() for name in argument.split(",")]}
                kind = "ff"
            elif group == "latch" and cell is not None:
                cell.latch = True
            elif key is not None:
                value = value.strip().strip('"').strip()
                if kind == "type" and key in ("bit_from", "bit_to"):
                    bus_type[key] = int(value)
                elif kind == "cell" and key == "area":
                    cell.area = float(value)
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.icg = True
                elif kind == "ff" and key in ("next_state", "clocked_on"):
                    cell.ff[key] = value
                elif kind == "pin":
                    pin[key] = value
        for cell in cells.values():
            for name, pin in cell.pins.items():
                if pin["bus"] and "bits" not in pin:
                    width = types.get(pin.get("bus_type"))
                    if width is None:
                        continue
                    step = -1 if width["bit_from"] >= width["bit_to"] else 1
                    pin["bits"] = [f"{name}[{index}]"
                                   for index in range(width["bit_from"], width["bit_to"] + step, step)]
    for cell in cells.values():
        classify(cell)
    return cells


def classify(cell):
    for name, pin in cell.pins.items():
        bits = pin.get("bits", [name]) if pin["bus"] else [name]
        direction = pin.get("direction")
        if direction == "input":
            cell.inputs.extend(bits)
            if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.extend(bits)
        elif direction in ("output", "inout"):
            cell.outputs.extend(bits)
            if "function" in pin:
                cell.functions[name] = compile_function(pin["function"])
    if cell.latch:
        cell.kind = "latch"
    elif cell.ff is not None:
        cell.kind = "register"
        cell.next_state = compile_function(cell.ff["next_state"])
        clock = cell.ff.get("clocked_on", "").strip("() ")
        cell.falling = clock.startswith("!")
        cell.clock_pins = [clock.lstrip("!")]
        variables, function = cell.next_state
        ones = function([1 if name not in cell.ff["state"] else 0 for name in variables], 1)
        zeros = function([0] * len(variables), 1)
        if ones == 1 and zeros == 0:
            cell.inverting = False
        elif ones == 0 and zeros == 1:
            cell.inverting = True
        else:
            cell.kind = "unsupported"
    elif cell.icg:
        cell.kind = "clock_gate"
        cell.enable_pins = [name for name, pin in cell.pins.items()
                            if pin.get("clock_gate_enable_pin") == "true"
                            or pin.get("clock_gate_test_pin") == "true"]
    elif cell.outputs and all(name in cell.functions for name in cell.outputs):
        cell.kind = "gate"
        if len(cell.inputs) == 1 and len(cell.outputs) == 1:
            variables, function = cell.functions[cell.outputs[0]]
            if function([1], 1) == 1 and function([0], 1) == 0:
                cell.kind = "buffer"
            elif function([1], 1) == 0 and function([0], 1) == 1:
                cell.kind = "inverter"
    elif cell.outputs:
        cell.kind = "macro"
    else:
        cell.kind = "physical"


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")
COMPILED = {}


def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read the function {text!r}")
    variables = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                break
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            term = f"(M ^ {parse_unary()})"
        else:
            term = parse_primary()
        while peek() == "'":
            take()
            term = f"(M ^ {term})"
        return term

    def parse_primary():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            fail(f"cannot read the function {text!r}")
        if token not in variables:
            variables.append(token)
        return f"v[{variables.index(token)}]"

    code = parse_or()
    if position != len(tokens):
        fail(f"cannot read the function {text!r}")
    if code not in COMPILED:
        COMPILED[code] = eval(f"lambda v, M: {code}")
    return variables, COMPILED[code]

# NETLISTS

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)")
SUFFIX = re.compile(r"^(.*?)(\$_[A-Z][A-Z0-9_]*_)$")


def register_name(instance):
    match = SUFFIX.match(instance)
    return (match.group(1), match.group(2)) if match else (instance, "")


class Netlist:
    def __init__(self, label):
        self.label = label
        self.inputs = []
        self.outputs = []
        self.port_net = {}
        self.nets = set()
        self.insts = {}
        self.masters = {}
        self.order = None

    def copy(self, label):
        other = Netlist(label)
        other.inputs = list(self.inputs)
        other.outputs = list(self.outputs)
        other.port_net = dict(self.port_net)
        other.nets = set(self.nets)
        other.insts = {name: dict(pins) for name, pins in self.insts.items()}
        other.masters = dict(self.masters)
        return other

    def index(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        self.cells = {}
        for port in self.inputs:
            self.driver[port] = ("", port)
        for port in self.outputs:
            self.port_loads[self.port_net[port]].append(port)
        for name, pins in self.insts.items():
            master = self.masters[name]
            cell = library.get(master)
            if cell is None:
                if pins:
                    fail(f"{self.label}: no Liberty cell {master} for {name}")
                continue
            if cell.kind in ("latch", "unsupported"):
                fail(f"{self.label}: {name} ({master}) is a storage cell this script cannot model")
            self.cells[name] = cell
            outputs = set(cell.outputs)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        fail(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{self.label}: {name} ({master}) has no pin {pin}")
        self.registers = {}
        self.suffix = {}
        for name, cell in self.cells.items():
            if cell.kind == "register":
                register, suffix = register_name(name)
                if register in self.registers:
                    fail(f"{self.label}: two registers named {register}")
                self.registers[register] = name
                self.suffix[register] = suffix
        self.order = None


def read_netlist(path, library, label):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [escaped or plain for escaped, plain in VERILOG_TOKEN.findall(text)]
    netlist = Netlist(label)
    ranges = {}
    aliases = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r} near token {position} ({' '.join(tokens[position - 5:position + 5])})")
        position += 1
        return token

    def bits_of(name, selection=None):
        if selection is not None:
            high, low = selection
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in ranges:
            return bits_of(name, ranges[name])
        return [name]

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                if tokens[position + 1] == "{" and tokens[position].isdigit():
                    count = int(take())
                    take("{")
                    inner = expression()
                    take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(expression())
                if take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                fail(f"{path}: unknown constant {token}")
            number = int(digits, base)
            width = int(width) if width else 32
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if tokens[position] == "[":
            take()
            high = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                take("]")
                return bits_of(token, (high, low))
            take("]")
            return [f"{token}[{high}]"]
        return bits_of(token)

    take("module")
    take()
    if tokens[position] == "(":
        while take() != ")":
            pass
    take(";")
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire", "tri", "reg"):
            selection = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                selection = (high, low)
            while True:
                name = take()
                if selection is not None:
                    ranges[name] = selection
                bits = bits_of(name)
                netlist.nets.update(bits)
                if keyword == "input":
                    netlist.inputs.extend(bits)
                elif keyword in ("output", "inout"):
                    netlist.outputs.extend(bits)
                if take() == ";":
                    break
        elif keyword == "assign":
            while True:
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths")
                aliases.update(zip(left, right))
                if take() == ";":
                    break
        else:
            master = keyword
            if tokens[position] == "#":
                take()
                take("(")
                depth = 1
                while depth:
                    token = take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
            name = take()
            take("(")
            cell = library.get(master)
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = [] if tokens[position] == ")" else expression()
                take(")")
                if tokens[position] == ",":
                    take()
                if not bits:
                    continue
                if len(bits) == 1 and not (cell and cell.pins.get(pin, {}).get("bus")):
                    pins[pin] = bits[0]
                    continue
                declared = cell.pins.get(pin, {}).get("bits") if cell else None
                if not declared or len(declared) != len(bits):
                    fail(f"{path}: {name}.{pin} has {len(bits)} bits, Liberty says {declared and len(declared)}")
                pins.update(zip(declared, bits))
            take(")")
            take(";")
            if name in netlist.insts:
                fail(f"{path}: two instances named {name}")
            netlist.insts[name] = pins
            netlist.masters[name] = master

    def resolve(net):
        seen = set()
        while net in aliases:
            if net in seen:
                fail(f"{path}: assign loop at {net}")
            seen.add(net)
            net = aliases[net]
        return net

    for port in netlist.outputs:
        netlist.port_net[port] = resolve(port)
    for pins in netlist.insts.values():
        for pin, net in pins.items():
            pins[pin] = resolve(net)
            netlist.nets.add(pins[pin])
    netlist.nets.difference_update(name for name in aliases if name not in netlist.outputs)
    netlist.index(library)
    return netlist

# RANDOM PATTERNS

BLOCK = 64
SMALL_SIZES = 4


class Patterns:
    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.groups = {}
        self.values = {}

    def group_masks(self, group):
        # A bus draws one mode for each block of 64 patterns (uniform, all 0, all 1, sparse,
        # dense, small, near all ones), so that address decodes and zero tests are hit often.
        if group not in self.groups:
            generator = random.Random(f"{self.seed}/group/{group}")
            rows = [bytearray(self.width // 8) for _ in range(5 + 2 * SMALL_SIZES)]
            for block in range(self.width // BLOCK):
                mode = generator.randrange(7)
                if mode >= 5:
                    mode = 5 + (mode - 5) * SMALL_SIZES + generator.randrange(SMALL_SIZES)
                rows[mode][block * 8:block * 8 + 8] = b"\xff" * 8
            self.groups[group] = [int.from_bytes(row, "little") for row in rows]
        return self.groups[group]

    def value(self, leaf):
        if leaf in self.values:
            return self.values[leaf]
        match = re.match(r"^(.*)\[(\d+)\]$", leaf)
        group, bit = (match.group(1), int(match.group(2))) if match else (leaf, 0)
        masks = self.group_masks(group)
        uniform, one, sparse, dense = masks[0], masks[2], masks[3], masks[4]
        for size in range(SMALL_SIZES):
            small, large = masks[5 + size], masks[5 + SMALL_SIZES + size]
            if bit <= size:
                uniform |= small | large
            else:
                one |= large
        generator = random.Random(f"{self.seed}/leaf/{leaf}")
        first, second, third = (generator.getrandbits(self.width) for _ in range(3))
        value = (first & uniform) | one | (first & second & third & sparse) | ((first | second | third) & dense)
        self.values[leaf] = value
        return value


def popcount(value):
    return bin(value).count("1")

# SIMULATION


def topological_order(netlist):
    if netlist.order is not None:
        return netlist.order
    pending = {}
    waiting = defaultdict(list)
    ready = []
    for name, cell in netlist.cells.items():
        if cell.kind not in ("gate", "buffer", "inverter"):
            continue
        sources = set()
        for pin in cell.inputs:
            net = netlist.insts[name].get(pin)
            driver = netlist.driver.get(net)
            if driver and driver[0] and netlist.cells[driver[0]].kind in ("gate", "buffer", "inverter"):
                sources.add(driver[0])
        pending[name] = len(sources)
        for source in sources:
            waiting[source].append(name)
        if not sources:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for follower in waiting[name]:
            pending[follower] -= 1
            if pending[follower] == 0:
                ready.append(follower)
    if len(order) != len(pending):
        loop = sorted(name for name, count in pending.items() if count)[:5]
        fail(f"{netlist.label}: combinational loop through {loop}")
    netlist.order = order
    return order


class Simulation:
    def __init__(self, netlist, patterns, holds):
        self.netlist = netlist
        self.patterns = patterns
        self.mask = mask = patterns.mask
        values = {"1'b0": 0, "1'b1": mask}
        for port in netlist.inputs:
            values[port] = holds[port] * mask if port in holds else patterns.value(port)
        self.undriven = set()
        for name, cell in netlist.cells.items():
            pins = netlist.insts[name]
            if cell.kind == "register":
                register = register_name(name)[0]
                state = patterns.value(register) ^ (mask if cell.inverting else 0)
                states = {cell.ff["state"][0]: state}
                if len(cell.ff["state"]) > 1:
                    states[cell.ff["state"][1]] = state ^ mask
                for pin, (variables, function) in cell.functions.items():
                    if pin in pins:
                        values[pins[pin]] = function([states[variable] for variable in variables], mask)
            elif cell.kind in ("macro", "clock_gate"):
                for pin in cell.outputs:
                    if pin in pins:
                        values[pins[pin]] = patterns.value(f"{name}/{pin}")
        order = topological_order(netlist)
        for name in order:
            cell = netlist.cells[name]
            pins = netlist.insts[name]
            for pin, (variables, function) in cell.functions.items():
                if pin not in pins:
                    continue
                inputs = []
                for variable in variables:
                    net = pins.get(variable)
                    value = values.get(net)
                    if value is None:
                        value = self.floating(values, net, name, variable)
                    inputs.append(value)
                values[pins[pin]] = function(inputs, mask)
        self.values = values

    def floating(self, values, net, name, pin):
        label = net if net is not None else f"{name}/{pin}"
        self.undriven.add(label)
        values[label] = self.patterns.value(f"undriven/{label}")
        return values[label]

    def net(self, net, name="", pin=""):
        value = self.values.get(net)
        if value is None:
            value = self.floating(self.values, net, name, pin)
        return value

    def next_state(self, name):
        cell = self.netlist.cells[name]
        pins = self.netlist.insts[name]
        state = self.patterns.value(register_name(name)[0]) ^ (self.mask if cell.inverting else 0)
        inputs = []
        for variable in cell.next_state[0]:
            if variable == cell.ff["state"][0]:
                inputs.append(state)
            elif len(cell.ff["state"]) > 1 and variable == cell.ff["state"][1]:
                inputs.append(state ^ self.mask)
            else:
                inputs.append(self.net(pins.get(variable), name, variable))
        return cell.next_state[1](inputs, self.mask) ^ (self.mask if cell.inverting else 0)

    def clock(self, net, seen=None):
        netlist = self.netlist
        gate = self.mask
        parity = 0
        path = [] if seen is None else seen
        while True:
            path.append(net)
            driver = netlist.driver.get(net)
            if driver is None:
                return f"undriven {net}", parity, gate
            name, pin = driver
            if not name:
                return pin, parity, gate
            cell = netlist.cells[name]
            pins = netlist.insts[name]
            if cell.kind in ("buffer", "inverter"):
                parity ^= cell.kind == "inverter"
                net = pins[cell.inputs[0]]
            elif cell.kind == "clock_gate":
                enable = 0
                for enable_pin in cell.enable_pins:
                    enable |= self.net(pins.get(enable_pin), name, enable_pin)
                gate &= enable
                net = pins[cell.clock_pins[0]]
            else:
                return f"{cell.kind} {name}/{pin}", parity, gate


def observe(netlist, simulation, skip_ports=()):
    points = {}
    for register, name in netlist.registers.items():
        cell = netlist.cells[name]
        points[("register", register)] = simulation.next_state(name)
        clock_net = netlist.insts[name].get(cell.clock_pins[0])
        root, parity, gate = simulation.clock(clock_net)
        points[("clock", register)] = (root, parity ^ cell.falling, gate)
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in skip_ports):
            points[("port", port)] = simulation.net(netlist.port_net[port])
    for name, cell in netlist.cells.items():
        if cell.kind != "macro":
            continue
        pins = netlist.insts[name]
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                points[("macro clock", f"{name}/{pin}")] = simulation.clock(pins.get(pin))
            else:
                points[("macro", f"{name}/{pin}")] = simulation.net(pins.get(pin), name, pin)
    return points


def compare(left, right):
    return sorted(key for key in set(left) | set(right) if left.get(key) != right.get(key))


def describe(key, left, right):
    first, second = left.get(key), right.get(key)
    if first is None or second is None:
        detail = "missing on the " + ("left" if first is None else "right")
    elif isinstance(first, tuple):
        detail = (f"clock {first[0]} against {second[0]}, parity {first[1]} against {second[1]}, "
                  f"enable differs on {popcount(first[2] ^ second[2])} patterns")
    else:
        detail = f"differs on {popcount(first ^ second)} patterns"
    return f"{key[0]} {key[1]}: {detail}"


# DECISION DIAGRAMS


class BddLimit(Exception):
    pass


class Bdd:
    def __init__(self, limit):
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.variables = {}
        self.limit = limit

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.level) >= self.limit:
                raise BddLimit()
            found = len(self.level)
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = self.node(len(self.variables), 0, 1)
        return self.variables[name]

    def apply(self, operator, left, right):
        if left > right:
            left, right = right, left
        if operator == "&":
            if left == 0 or left == right:
                return left
            if left == 1:
                return right
        elif operator == "|":
            if left == 0 or left == right:
                return right
            if left == 1:
                return 1
        elif left == right:
            return 0
        elif left == 0:
            return right
        key = (operator, left, right)
        found = self.cache.get(key)
        if found is None:
            level = min(self.level[left], self.level[right])
            left_low, left_high = (self.low[left], self.high[left]) if self.level[left] == level else (left, left)
            right_low, right_high = (self.low[right], self.high[right]) if self.level[right] == level else (right, right)
            found = self.node(level, self.apply(operator, left_low, right_low),
                              self.apply(operator, left_high, right_high))
            self.cache[key] = found
        return found


class Function:
    __slots__ = ("bdd", "node")

    def __init__(self, bdd, node):
        self.bdd = bdd
        self.node = node

    def combine(self, operator, other):
        other = other.node if isinstance(other, Function) else (1 if other else 0)
        return Function(self.bdd, self.bdd.apply(operator, self.node, other))

    def __and__(self, other):
        return self.combine("&", other)

    def __or__(self, other):
        return self.combine("|", other)

    def __xor__(self, other):
        return self.combine("^", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Symbolic:
    def __init__(self, netlist, bdd, holds):
        self.netlist = netlist
        self.bdd = bdd
        self.holds = holds
        self.true = Function(bdd, 1)
        self.memo = {"1'b0": Function(bdd, 0), "1'b1": self.true}

    def leaf(self, name):
        return Function(self.bdd, self.bdd.variable(name))

    def net(self, net, name="", pin=""):
        if net is None:
            return self.leaf(f"undriven/{name}/{pin}")
        found = self.memo.get(net)
        if found is not None:
            return found
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            found = self.leaf(f"undriven/{net}")
        elif not driver[0]:
            port = driver[1]
            found = Function(self.bdd, self.holds[port]) if port in self.holds else self.leaf(port)
        else:
            inst, output = driver
            cell = netlist.cells[inst]
            pins = netlist.insts[inst]
            if cell.kind == "register":
                state = self.state(inst)
                variables, function = cell.functions[output]
                found = function([state[variable] for variable in variables], self.true)
            elif cell.kind in ("gate", "buffer", "inverter"):
                variables, function = cell.functions[output]
                found = function([self.net(pins.get(variable), inst, variable) for variable in variables], self.true)
                if not isinstance(found, Function):
                    found = Function(self.bdd, 1 if found else 0)
            else:
                found = self.leaf(f"{inst}/{output}")
        self.memo[net] = found
        return found

    def state(self, inst):
        cell = self.netlist.cells[inst]
        value = self.leaf(register_name(inst)[0]) ^ (self.true if cell.inverting else 0)
        states = {cell.ff["state"][0]: value}
        if len(cell.ff["state"]) > 1:
            states[cell.ff["state"][1]] = value ^ self.true
        return states

    def next_state(self, inst):
        cell = self.netlist.cells[inst]
        pins = self.netlist.insts[inst]
        states = self.state(inst)
        inputs = [states[variable] if variable in states else self.net(pins.get(variable), inst, variable)
                  for variable in cell.next_state[0]]
        return cell.next_state[1](inputs, self.true) ^ (self.true if cell.inverting else 0)


def prove_registers(left, right, registers, holds, limit):
    bdd = Bdd(limit)
    constants = {port: value for port, value in holds.items()}
    left_side = Symbolic(left, bdd, constants)
    right_side = Symbolic(right, bdd, constants)
    failures = []
    for register in registers:
        try:
            first = right_side.next_state(right.registers[register]).node
            second = left_side.next_state(left.registers[register]).node
        except BddLimit:
            failures.append(f"{register}: no proof within {limit} diagram nodes")
            continue
        if first != second:
            failures.append(f"{register}: next-state functions differ")
    return failures, len(bdd.level), len(bdd.variables)


def prove_all(left, right, holds, limit):
    verdicts = {}
    sides = []

    def fresh():
        bdd = Bdd(limit)
        sides[:] = [Symbolic(left, bdd, holds), Symbolic(right, bdd, holds)]

    fresh()
    points = [("register", register) for register in sorted(set(left.registers) & set(right.registers))]
    points += [("port", port) for port in sorted(set(left.outputs) & set(right.outputs))]
    for netlist in (left, right):
        netlist.macro_pins = {f"{name}/{pin}": (name, pin) for name, cell in netlist.cells.items()
                              if cell.kind == "macro" for pin in cell.inputs if pin not in cell.clock_pins}
    points += [("macro", pin) for pin in sorted(set(left.macro_pins) & set(right.macro_pins))]
    for key in points:
        values = []
        try:
            for side in sides:
                netlist = side.netlist
                if key[0] == "register":
                    values.append(side.next_state(netlist.registers[key[1]]).node)
                elif key[0] == "port":
                    values.append(side.net(netlist.port_net[key[1]]).node)
                else:
                    name, pin = netlist.macro_pins[key[1]]
                    values.append(side.net(netlist.insts[name].get(pin), name, pin).node)
            verdicts[key] = values[0] == values[1]
        except BddLimit:
            verdicts[key] = None
            fresh()
    return verdicts


# PATCH


def clock_nets(netlist, simulation):
    nets = set()
    for name, cell in netlist.cells.items():
        for pin in cell.clock_pins:
            net = netlist.insts[name].get(pin)
            if net is not None and net not in nets:
                walked = []
                simulation.clock(net, walked)
                nets.update(walked)
    return nets


def driver_rank(netlist, net):
    name, pin = netlist.driver.get(net, (None, None))
    if name is None:
        return None
    if not name:
        return 0
    kind = netlist.cells[name].kind
    if kind in ("register", "macro"):
        return 0
    if kind in ("gate", "inverter"):
        return 1
    if kind == "buffer":
        return 2
    return None


def compute_patch(routed, new, routed_free, new_free, changed, limit):
    log("indexing the routed nets")
    excluded = clock_nets(routed, routed_free)
    candidates = defaultdict(list)
    for net in routed.driver:
        rank = driver_rank(routed, net)
        signature = routed_free.values.get(net)
        if net not in excluded and rank is not None and signature is not None:
            candidates[signature].append((rank, net))
    for choices in candidates.values():
        choices.sort()
    for name in routed.insts:
        if re.match(r"^eco_(cell|net)_\d+$", name):
            fail(f"routed netlist already holds {name}")
    for net in routed.nets:
        if re.match(r"^eco_(cell|net)_\d+$", net):
            fail(f"routed netlist already holds {net}")

    added_cells = []
    added_nets = []
    connections = []
    copies = {}
    realized = {}
    unproven = []

    # A signature match is taken only once the diagrams agree too, and a diagram too large to
    # build leaves the match on signatures alone, which the summary counts.
    proof = {}

    def same(new_net, routed_net):
        if not proof:
            proof["bdd"] = Bdd(limit)
            proof["new"] = Symbolic(new, proof["bdd"], {})
            proof["routed"] = Symbolic(routed, proof["bdd"], {})
        try:
            return proof["new"].net(new_net).node == proof["routed"].net(routed_net).node
        except BddLimit:
            proof.clear()
            return None

    def realize(net):
        if net in realized:
            return realized[net]
        for rank, routed_net in candidates.get(new_free.net(net), []):
            verdict = same(net, routed_net)
            if verdict is None:
                unproven.append((net, routed_net))
            if verdict is not False:
                realized[net] = routed_net
                return routed_net
        driver = new.driver.get(net)
        if driver is None or not driver[0] or new.cells[driver[0]].kind not in ("gate", "buffer", "inverter"):
            fail(f"no routed net matches {net} of the new netlist and its driver {driver} cannot be copied")
        name, pin = driver
        cell = new.cells[name]
        fresh = name not in copies
        if fresh:
            copies[name] = f"eco_cell_{len(copies) + 1}"
            added_cells.append((copies[name], new.masters[name]))
        eco_net = f"eco_net_{len(added_nets) + 1}"
        added_nets.append(eco_net)
        realized[net] = eco_net
        connections.append((copies[name], pin, eco_net))
        if fresh:
            for input_pin in sorted(cell.inputs):
                source = new.insts[name].get(input_pin)
                if source is None:
                    fail(f"new netlist pin {name}/{input_pin} is unconnected")
                connections.append((copies[name], input_pin, realize(source)))
        return eco_net

    reconnect = []
    for register in changed:
        new_name = new.registers[register]
        routed_name = routed.registers[register]
        new_cell = new.cells[new_name]
        routed_cell = routed.cells[routed_name]
        data = [pin for pin in new_cell.next_state[0] if pin in new_cell.inputs]
        if len(data) != 1 or data[0] not in routed_cell.inputs:
            fail(f"{register}: cannot find one data pin ({data}) common to {new_cell.name} and {routed_cell.name}")
        source = realize(new.insts[new_name][data[0]])
        reconnect.append((routed_name, data[0], source))

    operations = [("eco_add_net", net) for net in added_nets]
    operations += [("eco_add_cell", name, master) for name, master in added_cells]
    operations += [("eco_connect",) + connection for connection in connections]
    for name, pin, net in reconnect:
        operations.append(("eco_disconnect", name, pin))
        operations.append(("eco_connect", name, pin, net))

    log(f"patch adds {len(added_cells)} cells and {len(added_nets)} nets; sweeping")
    work = routed.copy("routed work")
    apply_operations(work, operations)
    work.index(LIBRARY)
    removed = set()
    worklist = sorted({routed.insts[name][pin] for name, pin, net in reconnect})
    load_count = {net: len(loads) for net, loads in work.loads.items()}
    while worklist:
        net = worklist.pop(0)
        if load_count.get(net, 0) or work.port_loads.get(net) or net in excluded:
            continue
        driver = work.driver.get(net)
        if driver is None or not driver[0] or driver[0] in removed:
            continue
        name = driver[0]
        cell = work.cells[name]
        if cell.kind not in ("gate", "buffer", "inverter"):
            continue
        outputs = [work.insts[name][pin] for pin in cell.outputs if pin in work.insts[name]]
        if any(load_count.get(output, 0) or work.port_loads.get(output) or output in excluded
               for output in outputs):
            continue
        removed.add(name)
        operations.append(("eco_remove_cell", name))
        for pin in cell.inputs:
            source = work.insts[name].get(pin)
            if source is not None:
                load_count[source] -= 1
                worklist.append(source)
    return operations, added_cells, unproven, {name: pin for name, pin, net in reconnect}


def apply_operations(netlist, operations):
    users = defaultdict(int)
    for pins in netlist.insts.values():
        for net in pins.values():
            users[net] += 1
    for port in netlist.inputs:
        users[port] += 1
    for port in netlist.outputs:
        users[netlist.port_net[port]] += 1
    removed_nets = []
    for operation in operations:
        command, name = operation[0], operation[1]
        if command == "eco_add_net":
            if name in netlist.nets:
                fail(f"{command}: net {name} already exists")
            netlist.nets.add(name)
            continue
        if command == "eco_add_cell":
            if name in netlist.insts:
                fail(f"{command}: instance {name} already exists")
            if operation[2] not in LIBRARY:
                fail(f"{command}: no master {operation[2]}")
            netlist.insts[name] = {}
            netlist.masters[name] = operation[2]
            continue
        if name not in netlist.insts:
            fail(f"{command}: no instance {name}")
        pins = netlist.insts[name]
        if command == "eco_remove_cell":
            del netlist.insts[name]
            del netlist.masters[name]
            for net in set(pins.values()):
                users[net] -= list(pins.values()).count(net)
                if users[net] == 0 and net in netlist.nets:
                    netlist.nets.discard(net)
                    removed_nets.append(net)
            continue
        pin = operation[2]
        if pin not in LIBRARY[netlist.masters[name]].inputs + LIBRARY[netlist.masters[name]].outputs:
            fail(f"{command}: {name} has no pin {pin}")
        if command == "eco_disconnect":
            if pin not in pins:
                fail(f"{command}: {name}/{pin} is not connected")
            users[pins.pop(pin)] -= 1
        elif command == "eco_connect":
            if pin in pins:
                fail(f"{command}: {name}/{pin} is already connected")
            if operation[3] not in netlist.nets:
                fail(f"{command}: no net {operation[3]}")
            pins[pin] = operation[3]
            users[operation[3]] += 1
        else:
            fail(f"unknown command {command}")
    netlist.order = None
    return removed_nets


def tcl_word(name):
    if re.search(r"[{}\\\s]", name):
        fail(f"name {name!r} cannot be brace-quoted")
    return "{" + name + "}"


def write_tcl(operations):
    return "".join(" ".join([operation[0]] + [tcl_word(word) for word in operation[1:]]) + "\n"
                   for operation in operations)


def read_tcl(text):
    operations = []
    for line in text.splitlines():
        words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
        words = [braced or bare for braced, bare in words]
        if words:
            operations.append(tuple(words))
    return operations

# SELF-CHECK


def self_check(patched, routed, new, changed, seen, patterns, holds, skip_ports, reconnected, limit):
    problems = [f"structure: {line}" for line in containment(patched, routed, reconnected)]
    failures, nodes, variables = prove_registers(patched, new, changed, holds, limit)
    problems += [f"proof: {line}" for line in failures]
    log(f"changed next-state functions compared on diagrams of {nodes} nodes over {variables} variables")
    failures = prove_registers(routed, new, changed, holds, limit)[0]
    unchanged = sorted(set(changed) - {line.split(":")[0] for line in failures if "differ" in line})
    if unchanged:
        problems.append(f"proof: routed already equals new at {unchanged}")
    expected = {("register", register) for register in changed}
    simulated = {("register", register) for register in seen}
    for seed_patterns in patterns:
        seed = seed_patterns.seed
        log(f"self-check with seed {seed}")
        new_points = observe(new, Simulation(new, seed_patterns, holds), skip_ports)
        patched_points = observe(patched, Simulation(patched, seed_patterns, holds), skip_ports)
        routed_points = observe(routed, Simulation(routed, seed_patterns, holds), skip_ports)
        differences = compare(patched_points, new_points)
        for key in differences[:20]:
            problems.append(f"seed {seed}, patched against new: {describe(key, patched_points, new_points)}")
        if len(differences) > 20:
            problems.append(f"seed {seed}, patched against new: {len(differences)} points differ")
        differences = set(compare(routed_points, new_points))
        if not simulated <= differences <= expected:
            problems.append(f"seed {seed}, routed against new differs at {sorted(differences)[:10]}, "
                            f"expected {sorted(expected)}")
        patched_free = observe(patched, Simulation(patched, seed_patterns, {}))
        routed_free = observe(routed, Simulation(routed, seed_patterns, {}))
        differences = set(compare(patched_free, routed_free)) - expected
        if differences:
            problems.append(f"seed {seed}, patched against routed with scan free differs at {sorted(differences)[:10]}")
        log(f"seed {seed}: {len(patched_points)} points compared")
    return problems


def containment(patched, routed, reconnected):
    problems = []
    added = {name for name in patched.insts if name not in routed.insts}
    for name in sorted(set(patched.insts) & set(routed.insts)):
        moved = {pin for pin in set(patched.insts[name]) | set(routed.insts[name])
                 if patched.insts[name].get(pin) != routed.insts[name].get(pin)}
        if moved and moved != {reconnected.get(name)}:
            problems.append(f"{name} changed pins {sorted(moved)}")
    for net, loads in patched.loads.items():
        if loads and net not in patched.driver and net in routed.driver:
            problems.append(f"net {net} lost its driver")
    frontier = [net for name in added for pin, net in patched.insts[name].items()
                if pin in patched.cells[name].outputs]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if patched.port_loads.get(net):
            problems.append(f"new logic drives port {patched.port_loads[net][0]}")
        for name, pin in patched.loads.get(net, []):
            if name in added:
                frontier.extend(patched.insts[name][output] for output in patched.cells[name].outputs
                                if output in patched.insts[name])
            elif reconnected.get(name) != pin:
                problems.append(f"new logic reaches {name}/{pin}")
    return problems


def structure_difference(left, right):
    lines = []
    for name in sorted(set(left.insts) | set(right.insts)):
        if name not in left.insts or name not in right.insts:
            lines.append(f"instance {name} only in {'left' if name in left.insts else 'right'}")
        elif left.masters[name] != right.masters[name] or left.insts[name] != right.insts[name]:
            lines.append(f"instance {name} differs")
    if left.port_net != right.port_net:
        lines.append("port connections differ")
    return lines

# MAIN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--seeds", type=int, nargs=2, default=(1, 2))
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"])
    parser.add_argument("--bdd-limit", type=int, default=2000000)
    parser.add_argument("--prove-all", type=int, default=0, metavar="NODES")
    parser.add_argument("--check-netlist")
    parser.add_argument("--mutate-patch", action="store_true")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    if not args.out and not args.check_netlist:
        fail("give --out, --check-netlist or both")
    if args.width % BLOCK:
        fail(f"--width must be a multiple of {BLOCK}")
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)

    global LIBRARY
    LIBRARY = read_liberty(args.liberty)
    log(f"read {len(LIBRARY)} Liberty cells")
    old = read_netlist(args.old_synth, LIBRARY, "old synthesis")
    new = read_netlist(args.new_synth, LIBRARY, "new synthesis")
    routed = read_netlist(args.routed, LIBRARY, "routed")
    for netlist in (old, new, routed):
        log(f"{netlist.label}: {len(netlist.insts)} instances, {len(netlist.registers)} registers")
        for port in holds:
            if port not in netlist.inputs:
                fail(f"{netlist.label} has no input {port} to hold")

    # COMPARE THE SYNTHESIZED NETLISTS
    first = Patterns(args.seeds[0], args.width)
    second = Patterns(args.seeds[1], args.width)
    old_simulation = Simulation(old, first, holds)
    new_simulation = Simulation(new, first, holds)
    old_points = observe(old, old_simulation)
    new_points = observe(new, new_simulation)
    log(f"compared {len(new_points)} points")
    for simulation in (old_simulation, new_simulation):
        if simulation.undriven:
            log(f"{simulation.netlist.label}: undriven {sorted(simulation.undriven)[:10]}")
    differences = compare(old_points, new_points)
    if args.prove_all:
        log(f"proving the synthesized netlists point by point within {args.prove_all} diagram nodes")
        verdicts = prove_all(old, new, holds, args.prove_all)
        proven = sorted(key for key, verdict in verdicts.items() if verdict)
        unknown = sorted(key for key, verdict in verdicts.items() if verdict is None)
        missed = sorted(key for key, verdict in verdicts.items() if verdict is False and key not in differences)
        wrong = sorted(key for key in proven if key in differences)
        log(f"diagrams: {len(proven)} points proven equal, {len(verdicts) - len(proven) - len(unknown)} differ, "
            f"{len(unknown)} too large ({sum(key[0] == 'register' for key in unknown)} registers)")
        if wrong:
            fail(f"diagrams and simulation disagree at {wrong[:5]}")
        for key in missed:
            log(f"diagrams find a change that simulation missed: {key[0]} {key[1]}")
        differences = sorted(set(differences) | set(missed))
    changed = sorted(key[1] for key in differences if key[0] == "register" and key in old_points and key in new_points)
    others = [key for key in differences if key[0] != "register" or key[1] not in changed]
    renamed = sorted(register for register in old.registers
                     if register in new.registers and old.suffix[register] != new.suffix[register])
    rows = ["register\told_instance\tnew_instance\tsuffix\tclock\tdiffering_patterns"]
    for register in changed:
        root, parity, gate = new_points[("clock", register)]
        clock = root + (" inverted" if parity else "") + (" gated" if gate != first.mask else "")
        suffix = "same" if register not in renamed else "differs"
        count = popcount(old_points[("register", register)] ^ new_points[("register", register)])
        rows.append(f"{register}\t{old.registers[register]}\t{new.registers[register]}\t{suffix}\t{clock}"
                    f"\t{count}/{args.width}")
    for register in renamed:
        log(f"synthesis suffix differs: {old.registers[register]} -> {new.registers[register]}")
    print("\n".join(rows))
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(f"{args.out}/changed_registers.tsv", "w") as handle:
            handle.write("\n".join(rows) + "\n")
    if others:
        for key in others[:30]:
            print(f"unexpected change: {describe(key, old_points, new_points)}", file=sys.stderr)
        fail(f"{len(others)} changes besides register next-state functions")
    if not changed:
        fail("the synthesized netlists do not differ")
    missing = [register for register in changed if register not in routed.registers]
    if missing:
        fail(f"changed registers missing from the routed netlist: {missing}")

    # COMPUTE THE PATCH
    log("simulating with scan free for net matching")
    routed_free = Simulation(routed, first, {})
    new_free = Simulation(new, first, {})
    operations, added_cells, unproven, reconnected = compute_patch(routed, new, routed_free, new_free,
                                                                   changed, args.bdd_limit)
    for new_net, routed_net in unproven:
        log(f"reused {routed_net} for {new_net} on signatures alone")
    del routed_free, new_free
    text = write_tcl(operations)
    if args.mutate_patch:
        # Test hook: move one connection of the patch to another net, which the self-check must catch.
        lines = text.splitlines(keepends=True)
        connects = [index for index, line in enumerate(lines) if line.startswith("eco_connect ")]
        if not connects:
            fail("no connection to mutate")
        plain = [index for index in connects if not lines[index].split()[-1].startswith("{eco_net_")]
        index = (plain or connects)[0]
        words = lines[index].split()
        nets = sorted({lines[other].split()[-1] for other in connects} - {words[-1]})
        if not nets:
            nets = ["{" + sorted(routed.inputs)[0] + "}"]
        log(f"mutating {lines[index].strip()} to net {nets[0]}")
        lines[index] = " ".join(words[:-1] + [nets[0]]) + "\n"
        text = "".join(lines)

    # SELF-CHECK
    patched = routed.copy("patched")
    removed_nets = apply_operations(patched, read_tcl(text))
    patched.index(LIBRARY)
    if args.check_netlist:
        written = read_netlist(args.check_netlist, LIBRARY, "checked netlist")
        structure = structure_difference(patched, written)
        for line in structure[:20]:
            print(f"structure: {line}", file=sys.stderr)
        target = written
    else:
        structure = []
        target = patched
    seen = [register for register in changed if old_points[("register", register)] != new_points[("register", register)]]
    problems = self_check(target, routed, new, changed, seen, (first, second), holds, args.inserted_ports,
                          reconnected, args.bdd_limit)
    for problem in problems:
        print(f"self-check: {problem}", file=sys.stderr)
    if problems or structure:
        fail(f"self-check failed ({len(problems)} functional, {len(structure)} structural differences)")
    log(f"self-check passed on {target.label}")

    # REPORTS
    if not args.out or args.check_netlist:
        return
    removed_cells = [(operation[1], routed.masters[operation[1]]) for operation in operations
                     if operation[0] == "eco_remove_cell"]
    added_nets = [operation[1] for operation in operations if operation[0] == "eco_add_net"]
    with open(f"{args.out}/patch.tcl", "w") as handle:
        handle.write(text)
    with open(f"{args.out}/patch_cells.tsv", "w") as handle:
        handle.write("action\tinstance\tmaster\n")
        for name, master in added_cells:
            handle.write(f"added\t{name}\t{master}\n")
        for name, master in removed_cells:
            handle.write(f"removed\t{name}\t{master}\n")

    def by_master(cells):
        counts = defaultdict(int)
        for name, master in cells:
            counts[master] += 1
        total = 0.0
        lines = []
        for master in sorted(counts):
            area = counts[master] * LIBRARY[master].area
            total += area
            lines.append(f"  {master:28s} {counts[master]:4d}  {area:9.5f} um2")
        lines.append(f"  {'total':28s} {len(cells):4d}  {total:9.5f} um2")
        return lines, total

    added_lines, added_area = by_master(added_cells)
    removed_lines, removed_area = by_master(removed_cells)
    summary = ["Changed registers"]
    summary += [f"  {row.split(chr(9))[0]}  ({row.split(chr(9))[4]})" for row in rows[1:]]
    summary += ["", "Cells added"] + added_lines
    summary += ["", "Cells removed"] + removed_lines
    summary += ["", f"Nets added ({len(added_nets)})"] + [f"  {net}" for net in added_nets]
    summary += ["", f"Nets removed ({len(removed_nets)})"] + [f"  {net}" for net in removed_nets]
    summary += ["", f"Nets reused on signatures alone, without a diagram proof: {len(unproven)}"]
    summary += [f"  {routed_net} for {new_net}" for new_net, routed_net in unproven]
    summary += ["", f"Net cell area change {added_area - removed_area:+.5f} um2",
                f"Patterns {args.width} a seed, seeds {args.seeds[0]} and {args.seeds[1]}, held {args.hold}"]
    with open(f"{args.out}/patch_summary.txt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


LIBRARY = {}

if __name__ == "__main__":
    main()
