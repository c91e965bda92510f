#!/usr/bin/env python3
# ============================================================================
# capture_faults.py : stuck-at coverage of clock gate enables in capture
# ============================================================================

import argparse
import fnmatch
import heapq
import random
import re
import sys
import time
from collections import defaultdict, deque

# Capture conditions. The raw resets act directly in test mode and may be
# low in a capture cycle, so they are drawn like any other input.
HELD_PORTS = {"scan_mode": 1, "scan_en": 0}
CLOCK_PORTS = ("core_clk", "ring_clk")

# SRAM macros are held off by scan, so their read data is unknown in capture.
MACRO_PREFIX = "RM_IHPSG13_1P_"
MACRO_OUTPUTS = {"A_DOUT"}
MACRO_INPUTS = {"A_ADDR", "A_DIN", "A_BM", "A_CLK", "A_REN", "A_WEN", "A_MEN",
                "A_DLY", "A_BIST_EN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM",
                "A_BIST_CLK", "A_BIST_REN", "A_BIST_WEN", "A_BIST_MEN"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
''', re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"Liberty line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        value = match.group()
        if match.lastgroup == "string":
            value = value[1:-1].replace("\\\n", " ")
        tokens.append((match.lastgroup, value))
    return tokens


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    tokens = liberty_tokens(text)
    root = Group("root", [])
    stack = [root]
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise CheckError(f"Liberty: expected {value!r}, found {found!r}")
        index += 1

    while index < len(tokens):
        kind, value = tokens[index]
        if value == "}":
            if len(stack) == 1:
                raise CheckError("Liberty: unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if kind not in ("word", "string"):
            raise CheckError(f"Liberty: unexpected {value!r}")
        name = value
        index += 1
        if index < len(tokens) and tokens[index][1] == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index][1] not in (";", "}"):
                words.append(tokens[index][1])
                index += 1
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1
            stack[-1].attrs[name] = " ".join(words)
            continue
        expect("(")
        args = []
        while index < len(tokens) and tokens[index][1] != ")":
            if tokens[index][1] != ",":
                args.append(tokens[index][1])
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index][1] == "{":
            index += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        elif index < len(tokens) and tokens[index][1] == ";":
            index += 1
    if len(stack) != 1:
        raise CheckError("Liberty: file ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError("Liberty: expected exactly one library group")
    return libraries[0]


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot parse function {text!r}")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        token = take()
        if token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in function {text!r}")
        elif token[0] == "var":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise CheckError(f"cannot parse function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek()[0] != "end":
        raise CheckError(f"cannot parse function {text!r}")
    return tree


def function_inputs(tree, names=None):
    names = [] if names is None else names
    if tree[0] == "var":
        if tree[1] not in names:
            names.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                function_inputs(child, names)
    return names


def dual_rail(tree, rename):
    # Returns Python text for the can-be-1 and can-be-0 planes.
    kind = tree[0]
    if kind == "var":
        name = rename[tree[1]]
        return f"{name}1", f"{name}0"
    if kind == "const":
        return ("M", "0") if tree[1] else ("0", "M")
    if kind == "not":
        one, zero = dual_rail(tree[1], rename)
        return zero, one
    a1, a0 = dual_rail(tree[1], rename)
    b1, b0 = dual_rail(tree[2], rename)
    if kind == "and":
        return f"({a1} & {b1})", f"({a0} | {b0})"
    if kind == "or":
        return f"({a1} | {b1})", f"({a0} & {b0})"
    return f"(({a1} & {b0}) | ({a0} & {b1}))", f"(({a1} & {b1}) | ({a0} & {b0}))"


def compile_function(tree, inputs):
    rename = {name: f"v{position}_" for position, name in enumerate(inputs)}
    missing = [name for name in function_inputs(tree) if name not in rename]
    if missing:
        raise CheckError(f"function reads unknown pins {missing}")
    one, zero = dual_rail(tree, rename)
    arguments = ", ".join(f"v{position}_1, v{position}_0" for position in range(len(inputs)))
    source = f"lambda M{', ' if arguments else ''}{arguments}: ({one}, {zero})"
    return eval(source)


def truth_table(tree, inputs):
    rows = []
    for code in range(1 << len(inputs)):
        values = {name: (code >> position) & 1 for position, name in enumerate(inputs)}
        rows.append(evaluate_bit(tree, values))
    return rows


def evaluate_bit(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_bit(tree[1], values)
    a = evaluate_bit(tree[1], values)
    b = evaluate_bit(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

class CellModel:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # skip, logic, flop, gate, macro
        self.inputs = []
        self.outputs = {}           # output pin -> (tree, compiled, inputs)
        self.clock = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.enable = None
        self.enable_pins = []


def statetable_enable(cell, group, clock_pin):
    inputs = group.args[0].split()
    if len(group.args) != 2 or clock_pin not in inputs:
        raise CheckError(f"{cell}: statetable without its clock pin")
    enable_pins = [pin for pin in inputs if pin != clock_pin]
    table = {}
    for row in group.attrs.get("table", "").split(","):
        fields = row.split(":")
        if len(fields) != 3:
            raise CheckError(f"{cell}: cannot read statetable row {row!r}")
        levels = fields[0].split()
        if len(levels) != len(inputs):
            raise CheckError(f"{cell}: cannot read statetable row {row!r}")
        if levels[inputs.index(clock_pin)] != "L":
            continue
        result = fields[2].strip()
        if result not in ("L", "H"):
            raise CheckError(f"{cell}: latch row {row!r} has no fixed next state")
        choices = [[0, 1] if levels[inputs.index(pin)] == "-" else
                   [{"L": 0, "H": 1}[levels[inputs.index(pin)]]] for pin in enable_pins]
        codes = [0]
        for position, values in enumerate(choices):
            codes = [code | (value << position) for code in codes for value in values]
        for code in codes:
            table[code] = 1 if result == "H" else 0
    if len(table) != 1 << len(enable_pins):
        raise CheckError(f"{cell}: statetable does not cover every enable value")
    terms = []
    for code, value in table.items():
        if value:
            literals = [("var", pin) if (code >> position) & 1 else ("not", ("var", pin))
                        for position, pin in enumerate(enable_pins)]
            term = literals[0]
            for literal in literals[1:]:
                term = ("and", term, literal)
            terms.append(term)
    tree = ("const", 0)
    for term in terms:
        tree = term if tree == ("const", 0) else ("or", tree, term)
    return enable_pins, tree


def cell_model(library_cell):
    name = library_cell.args[0]
    pins = library_cell.find("pin")
    if library_cell.find("bus") or library_cell.find("bundle") or library_cell.find("latch"):
        return CellModel(name, "unsupported")
    flops = library_cell.find("ff")
    tables = library_cell.find("statetable")
    outputs = [pin for pin in pins if pin.attrs.get("direction") == "output"]
    inputs = [pin.args[0] for pin in pins if pin.attrs.get("direction") == "input"]
    if any("three_state" in pin.attrs for pin in outputs):
        return CellModel(name, "unsupported")

    if not outputs and not flops and not tables:
        model = CellModel(name, "skip")
        model.inputs = inputs
        return model

    if tables and "clock_gating_integrated_cell" in library_cell.attrs:
        model = CellModel(name, "gate")
        clocks = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_clock_pin") == "true"]
        if len(clocks) != 1 or len(tables) != 1 or len(outputs) != 1:
            return CellModel(name, "unsupported")
        model.clock = clocks[0]
        model.inputs = inputs
        node = tables[0].args[1]
        state = parse_function(outputs[0].attrs.get("state_function", ""))
        if sorted(function_inputs(state)) != sorted([model.clock, node]) or \
                truth_table(state, [model.clock, node]) != [0, 0, 0, 1]:
            raise CheckError(f"{name}: gated clock is not clock AND latch")
        model.outputs[outputs[0].args[0]] = None
        model.enable_pins, tree = statetable_enable(name, tables[0], model.clock)
        model.enable = compile_function(tree, model.enable_pins)
        return model

    if tables:
        return CellModel(name, "unsupported")

    if flops:
        if len(flops) != 1:
            return CellModel(name, "unsupported")
        flop = flops[0]
        model = CellModel(name, "flop")
        model.inputs = inputs
        state, inverse = flop.args[0], flop.args[1]
        clock = parse_function(flop.attrs.get("clocked_on", ""))
        if clock[0] == "not":
            clock = clock[1]
        if clock[0] != "var":
            raise CheckError(f"{name}: clocked_on is not a single pin")
        model.clock = clock[1]
        data_pins = [pin for pin in inputs if pin != model.clock]
        model.next_state = (data_pins, compile_function(parse_function(flop.attrs["next_state"]), data_pins))
        if "clear" in flop.attrs and "preset" in flop.attrs:
            return CellModel(name, "unsupported")
        if "clear" in flop.attrs:
            model.clear = (data_pins, compile_function(parse_function(flop.attrs["clear"]), data_pins))
        if "preset" in flop.attrs:
            model.preset = (data_pins, compile_function(parse_function(flop.attrs["preset"]), data_pins))
        for pin in outputs:
            tree = parse_function(pin.attrs.get("function", ""))
            model.outputs[pin.args[0]] = (tree, compile_function(tree, [state, inverse]), [state, inverse])
        return model

    model = CellModel(name, "logic")
    model.inputs = inputs
    for pin in outputs:
        if "function" not in pin.attrs:
            raise CheckError(f"{name}: output {pin.args[0]} has no function")
        tree = parse_function(pin.attrs["function"])
        model.outputs[pin.args[0]] = (tree, compile_function(tree, inputs), inputs)
    return model


def load_models(path):
    library = parse_liberty(path)
    models = {}
    for group in library.find("cell"):
        if not group.args:
            raise CheckError("Liberty: cell group without a name")
        models[group.args[0]] = group
    return models


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:])
  | (?P<other>\S)
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}             # port bit -> direction
        self.instances = []         # (cell, instance, {pin: [net bits]})
        self.origins = {}


def verilog_tokens(text):
    tokens = []
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"netlist line {line}: cannot read {value!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def parse_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    tokens = verilog_tokens(text)
    netlist = Netlist()
    buses = {}
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][2]
        raise CheckError(f"netlist line {line}: {message}")

    def take(value=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        token = tokens[index]
        if value is not None and token[1] != value:
            fail(f"expected {value!r}, found {token[1]!r}")
        index += 1
        return token

    def identifier():
        kind, value, _ = take()
        if kind == "escaped":
            name = value[1:]
            origin = "escaped"
        elif kind == "name":
            name = value
            origin = "plain"
        else:
            fail(f"expected a name, found {value!r}")
        return name, origin

    def register(name, origin):
        # An escaped name can spell a bus bit ("\x[3] "), which would merge two nets.
        if netlist.origins.setdefault(name, origin) != origin:
            fail(f"net {name} is both an escaped name and a bus bit")
        return name

    def bits(name, origin):
        if index < len(tokens) and tokens[index][1] == "[":
            take("[")
            high = int(take()[1])
            low = high
            if tokens[index][1] == ":":
                take(":")
                low = int(take()[1])
            take("]")
        elif name in buses:
            high, low = buses[name]
        else:
            return [register(name, origin)]
        step = -1 if high >= low else 1
        return [register(f"{name}[{bit}]", "bit") for bit in range(high, low + step, step)]

    def expression():
        token = tokens[index]
        if token[1] == "{":
            take("{")
            nets = []
            while True:
                nets += expression()
                if take()[1] == "}":
                    return nets
        if token[0] == "constant":
            take()
            digits = token[1].split("'")[1].lstrip("sS")
            if digits[0] not in "bB" or any(bit not in "01" for bit in digits[1:]):
                fail(f"constant {token[1]} is not binary 0 or 1")
            return [f"1'b{bit}" for bit in digits[1:]]
        name, origin = identifier()
        return bits(name, origin)

    take("module")
    netlist.module = identifier()[0]
    take("(")
    while take()[1] != ")":
        pass
    take(";")

    while True:
        kind, value, _ = tokens[index]
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            take()
            if value == "inout":
                fail("inout ports are not supported")
            rng = None
            if tokens[index][1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                rng = (high, low)
            while True:
                name, origin = identifier()
                if rng:
                    buses[name] = rng
                if value in ("input", "output"):
                    if rng:
                        high, low = rng
                        step = -1 if high >= low else 1
                        for bit in range(high, low + step, step):
                            netlist.ports[register(f"{name}[{bit}]", "bit")] = value
                    else:
                        netlist.ports[register(name, origin)] = value
                if take()[1] == ";":
                    break
            continue
        if value in ("assign", "module", "reg", "always", "initial", "generate"):
            fail(f"'{value}' is not supported in a flat gate netlist")
        cell, _ = identifier()
        instance, _ = identifier()
        take("(")
        connections = {}
        while tokens[index][1] != ")":
            take(".")
            pin, _ = identifier()
            take("(")
            nets = [] if tokens[index][1] == ")" else expression()
            take(")")
            if pin in connections:
                fail(f"{instance}: pin {pin} connected twice")
            connections[pin] = nets
            if tokens[index][1] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append((cell, instance, connections))
    take("endmodule")
    if index != len(tokens):
        fail("more than one module, the netlist must be flat")
    return netlist


# ----------------------------------------------------------------------------
# Circuit
# ----------------------------------------------------------------------------

class Circuit:
    def __init__(self):
        self.names = []
        self.ids = {}
        self.driver = {}            # net -> ("port"|"node"|"flop"|"macro"|"gate"|"constant", index)
        self.nodes = []             # (instance, function, inputs, output)
        self.node_level = []
        self.order = []
        self.fanout = defaultdict(list)
        self.flops = []             # dict per flop
        self.gates = []             # dict per clock gate
        self.flop_sinks = defaultdict(set)
        self.gate_sinks = defaultdict(set)
        self.counts = defaultdict(int)

    def net(self, name):
        if name not in self.ids:
            self.ids[name] = len(self.names)
            self.names.append(name)
        return self.ids[name]

    def drive(self, name, kind, index):
        net = self.net(name)
        if net in self.driver:
            raise CheckError(f"net {name} has more than one driver")
        self.driver[net] = (kind, index)
        return net


def single_bit(instance, pin, nets):
    if len(nets) != 1:
        raise CheckError(f"{instance}: pin {pin} takes one bit, connected to {len(nets)}")
    return nets[0]


def build_circuit(netlist, library_cells):
    circuit = Circuit()
    models = {}
    for constant in ("1'b0", "1'b1"):
        circuit.drive(constant, "constant", int(constant[-1]))
    for port, direction in sorted(netlist.ports.items()):
        if direction == "input":
            circuit.drive(port, "port", 0)
        else:
            circuit.net(port)

    for cell, instance, connections in netlist.instances:
        if cell.startswith(MACRO_PREFIX):
            circuit.counts["macros"] += 1
            for pin, nets in connections.items():
                if pin in MACRO_OUTPUTS:
                    for name in nets:
                        if name.startswith("1'b"):
                            raise CheckError(f"{instance}: output {pin} tied to a constant")
                        circuit.drive(name, "macro", instance)
                elif pin not in MACRO_INPUTS:
                    raise CheckError(f"{instance}: unknown macro pin {pin}")
            continue
        if cell not in models:
            if cell not in library_cells:
                raise CheckError(f"{instance}: cell {cell} is not in the Liberty")
            models[cell] = cell_model(library_cells[cell])
        model = models[cell]
        if model.kind == "unsupported":
            raise CheckError(f"{instance}: cell {cell} has no supported model")
        known = set(model.inputs) | set(model.outputs)
        for pin in connections:
            if pin not in known:
                raise CheckError(f"{instance}: cell {cell} has no pin {pin}")
        pins = {pin: single_bit(instance, pin, nets) for pin, nets in connections.items() if nets}
        circuit.counts[model.kind] += 1
        if model.kind == "skip":
            continue

        if model.kind == "logic":
            for output, (tree, function, inputs) in model.outputs.items():
                if output not in pins:
                    continue
                missing = [pin for pin in inputs if pin not in pins]
                if missing:
                    raise CheckError(f"{instance}: input {missing[0]} is not connected")
                node = len(circuit.nodes)
                input_nets = tuple(circuit.net(pins[pin]) for pin in inputs)
                out = circuit.drive(pins[output], "node", node)
                circuit.nodes.append((instance, function, input_nets, out))
            continue

        if model.kind == "flop":
            index = len(circuit.flops)
            data_pins, _ = model.next_state
            missing = [pin for pin in data_pins + [model.clock] if pin not in pins]
            if missing:
                raise CheckError(f"{instance}: input {missing[0]} is not connected")
            flop = {"name": instance, "model": model,
                    "data": tuple(circuit.net(pins[pin]) for pin in data_pins),
                    "clock": circuit.net(pins[model.clock]), "outputs": []}
            for output, (tree, function, inputs) in model.outputs.items():
                if output in pins:
                    flop["outputs"].append((circuit.drive(pins[output], "flop", index), function))
            for net in flop["data"]:
                circuit.flop_sinks[net].add(index)
            circuit.flops.append(flop)
            continue

        index = len(circuit.gates)
        missing = [pin for pin in model.enable_pins + [model.clock] if pin not in pins]
        if missing:
            raise CheckError(f"{instance}: input {missing[0]} is not connected")
        output = next(iter(model.outputs))
        gate = {"name": instance, "model": model, "pins": {pin: pins[pin] for pin in model.enable_pins},
                "enable": tuple(circuit.net(pins[pin]) for pin in model.enable_pins),
                "clock": circuit.net(pins[model.clock]),
                "output": circuit.drive(pins[output], "gate", index) if output in pins else None,
                "flops": []}
        for net in gate["enable"]:
            circuit.gate_sinks[net].add(index)
        circuit.gates.append(gate)

    for node, (instance, function, inputs, out) in enumerate(circuit.nodes):
        for net in inputs:
            circuit.fanout[net].append(node)
    levelize(circuit)

    # Nets read by logic must have a driver
    for net in list(circuit.fanout) + list(circuit.flop_sinks) + list(circuit.gate_sinks):
        if net not in circuit.driver:
            raise CheckError(f"net {circuit.names[net]} is read but has no driver")
    trace_clocks(circuit)
    return circuit


def levelize(circuit):
    pending = [0] * len(circuit.nodes)
    for node, (_, _, inputs, _) in enumerate(circuit.nodes):
        pending[node] = sum(1 for net in inputs if circuit.driver.get(net, ("", 0))[0] == "node")
    queue = deque(node for node in range(len(circuit.nodes)) if pending[node] == 0)
    level = [0] * len(circuit.nodes)
    while queue:
        node = queue.popleft()
        circuit.order.append(node)
        for sink in circuit.fanout[circuit.nodes[node][3]]:
            level[sink] = max(level[sink], level[node] + 1)
            pending[sink] -= 1
            if pending[sink] == 0:
                queue.append(sink)
    if len(circuit.order) != len(circuit.nodes):
        stuck = next(node for node in range(len(circuit.nodes)) if pending[node])
        raise CheckError(f"combinational loop through {circuit.nodes[stuck][0]}")
    circuit.node_level = level


def trace_clocks(circuit):
    memo = {}

    def trace(net, seen):
        if net in memo:
            return memo[net]
        if net in seen:
            raise CheckError(f"clock path loops at {circuit.names[net]}")
        seen.add(net)
        kind, index = circuit.driver.get(net, (None, None))
        if kind == "port" and circuit.names[net] in CLOCK_PORTS:
            result = ()
        elif kind == "node":
            instance, function, inputs, _ = circuit.nodes[index]
            table = [function(1, bit, 1 - bit) for bit in (0, 1)] if len(inputs) == 1 else None
            if table not in ([(0, 1), (1, 0)], [(1, 0), (0, 1)]):
                raise CheckError(f"clock net {circuit.names[net]} is driven by {instance}, "
                                 "which is no buffer, inverter or clock gate")
            result = trace(inputs[0], seen)
        elif kind == "gate":
            result = trace(circuit.gates[index]["clock"], seen) + (index,)
        else:
            raise CheckError(f"clock net {circuit.names[net]} does not reach a clock port")
        memo[net] = result
        return result

    for gate in circuit.gates:
        trace(gate["clock"], set())
    for index, flop in enumerate(circuit.flops):
        flop["gates"] = trace(flop["clock"], set())
        for gate in flop["gates"]:
            circuit.gates[gate]["flops"].append(index)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def merge_mux(select, when_one, when_zero):
    s1, s0 = select
    return ((s1 & when_one[0]) | (s0 & when_zero[0]), (s1 & when_one[1]) | (s0 & when_zero[1]))


class Simulator:
    def __init__(self, circuit):
        self.circuit = circuit
        count = len(circuit.names)
        self.one = [0] * count
        self.zero = [0] * count

    def load(self, width, generator, free_ports):
        circuit = self.circuit
        mask = (1 << width) - 1
        self.mask = mask
        one, zero = self.one, self.zero
        for net, (kind, index) in circuit.driver.items():
            if kind == "constant":
                one[net], zero[net] = (mask, 0) if index else (0, mask)
            elif kind in ("macro", "gate"):
                one[net], zero[net] = mask, mask
            elif kind == "port":
                name = circuit.names[net]
                if name in HELD_PORTS:
                    one[net], zero[net] = (mask, 0) if HELD_PORTS[name] else (0, mask)
                else:
                    one[net], zero[net] = mask, mask
        for net in free_ports:
            bits = generator.getrandbits(width)
            one[net], zero[net] = bits, bits ^ mask
        self.state = []
        for flop in circuit.flops:
            bits = generator.getrandbits(width)
            state = (bits, bits ^ mask)
            self.state.append(state)
            for net, function in flop["outputs"]:
                one[net], zero[net] = function(mask, state[0], state[1], state[1], state[0])
        for node in circuit.order:
            _, function, inputs, out = circuit.nodes[node]
            arguments = []
            for net in inputs:
                arguments.append(one[net])
                arguments.append(zero[net])
            one[out], zero[out] = function(mask, *arguments)
        self.enables = [self.gate_enable(gate, self.value) for gate in circuit.gates]
        self.next_state = [self.flop_next(index, self.value, self.enables)
                           for index in range(len(circuit.flops))]

    def value(self, net):
        return self.one[net], self.zero[net]

    def gate_enable(self, gate, value, override=None):
        arguments = []
        for position, net in enumerate(gate["enable"]):
            if override is not None and position == override[0]:
                arguments += override[1]
            else:
                arguments += value(net)
        return gate["model"].enable(self.mask, *arguments)

    def flop_next(self, index, value, enables):
        flop = self.circuit.flops[index]
        model = flop["model"]
        mask = self.mask
        arguments = []
        for net in flop["data"]:
            arguments += value(net)
        captured = model.next_state[1](mask, *arguments)
        clocked = (mask, 0)
        for gate in flop["gates"]:
            enable = enables[gate]
            clocked = (clocked[0] & enable[0], clocked[1] | enable[1])
        result = merge_mux(clocked, captured, self.state[index])
        if model.clear:
            result = merge_mux(model.clear[1](mask, *arguments), (0, mask), result)
        if model.preset:
            result = merge_mux(model.preset[1](mask, *arguments), (mask, 0), result)
        return result

    def fault(self, net, polarity, gate_pin=None):
        # Detected and excited patterns of one fault
        circuit = self.circuit
        mask = self.mask
        stuck = (mask, 0) if polarity else (0, mask)
        one, zero = self.one, self.zero
        good = (one[net], zero[net])
        excited = (good[0] & ~good[1] & stuck[1]) | (good[1] & ~good[0] & stuck[0])
        if good == stuck:
            return 0, excited

        changed = {}
        gates = set()
        flops = set()
        if gate_pin is not None:
            gates.add(gate_pin)
        else:
            changed[net] = stuck
            heap = [(circuit.node_level[node], node) for node in circuit.fanout[net]]
            heapq.heapify(heap)
            queued = set(node for _, node in heap)
            while heap:
                _, node = heapq.heappop(heap)
                _, function, inputs, out = circuit.nodes[node]
                arguments = []
                for source in inputs:
                    pair = changed.get(source)
                    if pair is None:
                        arguments.append(one[source])
                        arguments.append(zero[source])
                    else:
                        arguments += pair
                result = function(mask, *arguments)
                if result != (one[out], zero[out]) and out != net:
                    changed[out] = result
                    for sink in circuit.fanout[out]:
                        if sink not in queued:
                            queued.add(sink)
                            heapq.heappush(heap, (circuit.node_level[sink], sink))
            for source in changed:
                flops.update(circuit.flop_sinks.get(source, ()))
                gates.update(circuit.gate_sinks.get(source, ()))

        def value(source):
            pair = changed.get(source)
            return pair if pair is not None else (one[source], zero[source])

        enables = self.enables
        if gates:
            enables = list(enables)
            for index in gates:
                gate = circuit.gates[index]
                override = None
                if gate_pin is not None and index == gate_pin:
                    override = (gate["model"].enable_pins.index("GATE"), stuck)
                enable = self.gate_enable(gate, value, override)
                if enable != enables[index]:
                    enables[index] = enable
                    flops.update(gate["flops"])

        detected = 0
        for index in flops:
            good_next = self.next_state[index]
            faulty_next = self.flop_next(index, value, enables)
            good_one = good_next[0] & ~good_next[1]
            good_zero = good_next[1] & ~good_next[0]
            faulty_one = faulty_next[0] & ~faulty_next[1]
            faulty_zero = faulty_next[1] & ~faulty_next[0]
            detected |= (good_one & faulty_zero) | (good_zero & faulty_one)
        return detected, excited


# ----------------------------------------------------------------------------
# Untestable faults
# ----------------------------------------------------------------------------

# A fault is untestable when the values that the held ports imply leave every
# flop's next state and every gate's enable independent of the fault site,
# whatever the free inputs and flop states are. The check is local to each
# cell, so it can only fail to prove, never prove wrongly. A fault that is
# untestable with the held ports free as well is redundant logic, which the
# check does not accept.
class Prover:
    def __init__(self, circuit, held):
        self.circuit = circuit
        count = len(circuit.names)
        self.one = [1] * count
        self.zero = [1] * count
        for net, (kind, index) in circuit.driver.items():
            if kind == "constant":
                self.one[net], self.zero[net] = (1, 0) if index else (0, 1)
            elif kind == "port" and circuit.names[net] in held:
                self.one[net], self.zero[net] = (1, 0) if held[circuit.names[net]] else (0, 1)
        for node in circuit.order:
            _, function, inputs, out = circuit.nodes[node]
            arguments = []
            for net in inputs:
                arguments += (self.one[net], self.zero[net])
            self.one[out], self.zero[out] = function(1, *arguments)

    def known(self, net):
        one, zero = self.one[net], self.zero[net]
        return None if one and zero else one

    def depends(self, function, inputs, tainted, forced=None):
        # True if some choice of the untainted unknown inputs lets a tainted
        # input change the result
        free = [position for position, net in enumerate(inputs)
                if position not in tainted and self.known(net) is None]
        for code in range(1 << len(free)):
            results = set()
            for taint_code in range(1 << len(tainted)):
                arguments = []
                for position, net in enumerate(inputs):
                    if position in tainted:
                        bit = (taint_code >> tainted.index(position)) & 1
                    elif position in free:
                        bit = (code >> free.index(position)) & 1
                    else:
                        bit = self.known(net)
                    arguments += (bit, 1 - bit)
                results.add(function(1, *arguments))
                if len(results) > 1:
                    return True
        return False

    def untestable(self, net, polarity, gate_pin):
        circuit = self.circuit
        if gate_pin is not None:
            gate = circuit.gates[gate_pin]
            position = gate["model"].enable_pins.index("GATE")
            if self.known(gate["enable"][position]) == polarity:
                return "tied"
            return None if self.depends(gate["model"].enable, gate["enable"], [position]) else "blocked"
        if self.known(net) == polarity:
            return "tied"

        tainted = {net}
        heap = [(circuit.node_level[node], node) for node in circuit.fanout[net]]
        heapq.heapify(heap)
        queued = set(node for _, node in heap)
        while heap:
            _, node = heapq.heappop(heap)
            _, function, inputs, out = circuit.nodes[node]
            positions = [position for position, source in enumerate(inputs) if source in tainted]
            if out in tainted or not self.depends(function, inputs, positions):
                continue
            tainted.add(out)
            for sink in circuit.fanout[out]:
                if sink not in queued:
                    queued.add(sink)
                    heapq.heappush(heap, (circuit.node_level[sink], sink))

        for source in tainted:
            for index in circuit.gate_sinks.get(source, ()):
                gate = circuit.gates[index]
                positions = [position for position, pin in enumerate(gate["enable"]) if pin in tainted]
                if self.depends(gate["model"].enable, gate["enable"], positions):
                    return None
            for index in circuit.flop_sinks.get(source, ()):
                flop = circuit.flops[index]
                positions = [position for position, pin in enumerate(flop["data"]) if pin in tainted]
                model = flop["model"]
                for part in (model.next_state, model.clear, model.preset):
                    if part and self.depends(part[1], flop["data"], positions):
                        return None
        return "blocked"


# ----------------------------------------------------------------------------
# Cones and faults
# ----------------------------------------------------------------------------

def fan_in_cone(circuit, net):
    nets = set()
    nodes = set()
    flops = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if current not in circuit.driver:
            raise CheckError(f"net {circuit.names[current]} in a cone has no driver")
        kind, index = circuit.driver[current]
        if kind == "node":
            nodes.add(circuit.nodes[index][0])
            stack.extend(circuit.nodes[index][2])
        elif kind == "flop":
            flops.add(index)
    return nets, nodes, flops


def select_gates(circuit, selections):
    by_name = {gate["name"]: index for index, gate in enumerate(circuit.gates)}
    chosen = []
    for selection in selections:
        selection = selection.lstrip("\\").strip()
        if any(character in selection for character in "*?"):
            matches = sorted(name for name in by_name if fnmatch.fnmatchcase(name, selection))
            if not matches:
                raise CheckError(f"no clock gate matches {selection}")
        elif selection in by_name:
            matches = [selection]
        else:
            raise CheckError(f"clock gate {selection} is not in the netlist")
        for name in matches:
            if by_name[name] not in chosen:
                chosen.append(by_name[name])
    for index in chosen:
        if "GATE" not in circuit.gates[index]["pins"]:
            raise CheckError(f"{circuit.gates[index]['name']} has no GATE pin")
    return chosen


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def number_ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans)


def write_report(path, lines):
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def run(arguments):
    started = time.time()
    library_cells = load_models(arguments.liberty)
    netlist = parse_netlist(arguments.netlist)
    circuit = build_circuit(netlist, library_cells)
    gates = select_gates(circuit, arguments.gates)

    # Cones and fault list
    cones = {}
    faults = []
    fault_index = {}
    for gate in gates:
        gate_net = circuit.ids[circuit.gates[gate]["pins"]["GATE"]]
        nets, nodes, flops = fan_in_cone(circuit, gate_net)
        members = []
        for net in sorted(nets, key=lambda net: circuit.names[net]):
            if circuit.driver[net][0] == "constant":
                continue
            for polarity in (0, 1):
                key = (net, polarity, None)
                if key not in fault_index:
                    fault_index[key] = len(faults)
                    faults.append(key)
                members.append(fault_index[key])
        for polarity in (0, 1):
            key = (gate_net, polarity, gate)
            fault_index[key] = len(faults)
            faults.append(key)
            members.append(fault_index[key])
        cones[gate] = (nodes, flops, members)

    free_ports = sorted((circuit.ids[port] for port, direction in netlist.ports.items()
                         if direction == "input" and port not in HELD_PORTS
                         and port not in CLOCK_PORTS), key=lambda net: circuit.names[net])
    for port in list(HELD_PORTS) + list(CLOCK_PORTS):
        if port not in netlist.ports:
            raise CheckError(f"port {port} is not in the netlist")

    # Simulation in words of patterns
    generator = random.Random(arguments.seed)
    simulator = Simulator(circuit)
    detected_at = [None] * len(faults)
    excited = [False] * len(faults)
    done = 0
    while done < arguments.patterns:
        width = min(arguments.width, arguments.patterns - done)
        simulator.load(width, generator, free_ports)
        for index, (net, polarity, gate_pin) in enumerate(faults):
            if detected_at[index] is not None:
                continue
            detected, activated = simulator.fault(net, polarity, gate_pin)
            excited[index] = excited[index] or bool(activated)
            if detected:
                detected_at[index] = done + (detected & -detected).bit_length() - 1
        done += width

    # Report
    def fault_name(index):
        net, polarity, gate_pin = faults[index]
        site = f"{circuit.gates[gate_pin]['name']}/GATE" if gate_pin is not None else circuit.names[net]
        return site, f"stuck-at-{polarity}"

    lines = ["Capture fault simulation of clock gate enables", "",
             f"netlist     {arguments.netlist}",
             f"liberty     {arguments.liberty}",
             f"patterns    {arguments.patterns} in words of {arguments.width}, seed {arguments.seed}",
             "held        " + " ".join(f"{port}={value}" for port, value in HELD_PORTS.items()),
             "clocks      " + " ".join(CLOCK_PORTS) + " pulse once", "",
             f"flops       {len(circuit.flops)}",
             f"gates       {len(circuit.gates)}",
             f"logic       {circuit.counts['logic']}",
             f"macros      {circuit.counts['macros']} (read data unknown)",
             f"no logic    {circuit.counts['skip']} (skipped)", "",
             "Faults by gate (a fault on a net shared by several cones is listed under each):", ""]
    width = max(len(circuit.gates[gate]["name"]) for gate in gates)
    lines.append(f"{'':>3}  {'gate':<{width}}  {'cells':>6}  {'flops':>6}  {'faults':>6}  {'detected':>8}  {'undetected':>10}")
    missed_by_fault = defaultdict(list)
    for number, gate in enumerate(gates, 1):
        nodes, flops, members = cones[gate]
        missed = [index for index in members if detected_at[index] is None]
        lines.append(f"{number:>3}  {circuit.gates[gate]['name']:<{width}}  {len(nodes):>6}  {len(flops):>6}  "
                     f"{len(members):>6}  {len(members) - len(missed):>8}  {len(missed):>10}")
        for index in missed:
            missed_by_fault[index].append(number)
    total_nodes = set().union(*(cones[gate][0] for gate in gates))
    total_flops = set().union(*(cones[gate][1] for gate in gates))
    missed_total = len(missed_by_fault)
    lines.append(f"{'':>3}  {'all gates, each fault once':<{width}}  {len(total_nodes):>6}  {len(total_flops):>6}  "
                 f"{len(faults):>6}  {len(faults) - missed_total:>8}  {missed_total:>10}")
    lines.append("")

    # Undetected faults, with the proof that sorts them
    held_prover = Prover(circuit, HELD_PORTS)
    free_prover = Prover(circuit, {})
    classes = {}
    for index in missed_by_fault:
        held_class = held_prover.untestable(*faults[index])
        if held_class is None:
            classes[index] = "undetected"
        elif free_prover.untestable(*faults[index]) is not None:
            classes[index] = "redundant"
        else:
            classes[index] = held_class
    if missed_by_fault:
        lines.append("Undetected faults are listed once, with the numbers of the gates whose cones "
                     "hold them. A fault is excited where the good value is known and differs from "
                     "the stuck value. Class tied: the held ports fix the net at the stuck value. "
                     "Class blocked: the held ports keep every flop and enable independent of the "
                     "net. Class redundant: the net has no effect even with the held ports free. "
                     "Class undetected: no proof.")
        lines.append("")
        rows = sorted(missed_by_fault, key=lambda index: (classes[index], fault_name(index)))
        site_width = max(len(fault_name(index)[0]) for index in rows)
        lines.append(f"{'net':<{site_width}}  {'fault':<10}  {'excited':<7}  {'class':<10}  gates")
        for index in rows:
            site, polarity = fault_name(index)
            holders = missed_by_fault[index]
            listed = "all" if len(holders) == len(gates) and len(gates) > 1 else number_ranges(holders)
            lines.append(f"{site:<{site_width}}  {polarity:<10}  {'yes' if excited[index] else 'no':<7}  "
                         f"{classes[index]:<10}  {listed}")
        lines.append("")

    untestable = sum(1 for value in classes.values() if value in ("tied", "blocked"))
    redundant = sum(1 for value in classes.values() if value == "redundant")
    unproved = sum(1 for value in classes.values() if value == "undetected")
    testable = len(faults) - untestable
    coverage = 100.0 * (len(faults) - missed_total) / testable if testable else 0.0
    summary = (f"{len(gates)} gates, {len(faults)} faults, {len(faults) - missed_total} detected in "
               f"{arguments.patterns} patterns, {untestable} untestable in capture, {redundant} redundant, "
               f"{unproved} undetected; test coverage {coverage:.2f}%")
    verdict = "PASS" if redundant == 0 and unproved == 0 and faults else "FAIL"
    lines.append(f"CAPTURE FAULTS {verdict}: {summary}")
    write_report(arguments.report, lines)
    print(lines[-1])
    print(f"run time {time.time() - started:.1f} s")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Stuck-at faults in the fan-in cones of clock gate "
                                                 "enables, tested by one scan capture cycle.")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("report")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=1024, help="patterns per simulation word")
    parser.add_argument("--gates", nargs="+", required=True,
                        help="clock gate instance names or glob patterns")
    arguments = parser.parse_args()
    if arguments.patterns < 1 or arguments.width < 1:
        parser.error("patterns and width must be positive")
    try:
        return run(arguments)
    except CheckError as error:
        message = f"CAPTURE FAULTS FAIL: {error}"
    except Exception as error:
        message = f"CAPTURE FAULTS FAIL: {error.__class__.__name__}: {error}"

    # The verdict line goes into the report as well, so a broken run is never read as a pass.
    try:
        write_report(arguments.report, [message])
    except OSError:
        pass
    print(message, file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
