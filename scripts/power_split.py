#!/usr/bin/env python3
# ============================================================================
# power_split.py : workload power by unit and power class
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("clock", "registers", "logic", "macros", "leakage")
HEADINGS = ("clock tree", "registers", "logic", "macros", "leakage")
SIGNOFF_FIGURES = {
    "clock": "clock_power_mw",
    "registers": "sequential_power_mw",
    "logic": "combinational_power_mw",
    "macros": "macro_power_mw",
    "leakage": "leakage_power_mw",
    "total": "power_mw",
}
TOLERANCE = 0.005

# Rows that belong to no unit
SHARED_TREE = "(shared clock tree)"
OUTPUTS = "(output ports only)"
NO_LOAD = "(no load)"
PHYSICAL = "(fill cells)"

# Parts of a unit that holds memory test registers
MAIN = "functional"
TEST = "memory test"
COMPARE = "test compare"
PART_ORDER = (MAIN, TEST, COMPARE)


class SplitError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{};\n]|[^\s{};"]+(?:[ \t]*\([^)]*\))?')


def read_liberty(path, cells):
    """Pins, directions and kind of every cell of one Liberty file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SplitError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")

    stack = []
    statement = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            head = " ".join(statement)
            found = re.search(r"(\w+)\s*\(([^()]*)\)$", head)
            if not found:
                raise SplitError(f"{path}:{line_of(text, match.start())}: unparsed group '{head}'")
            kind, name = found.group(1), found.group(2).strip().strip('"')
            stack.append((kind, name))
            statement = []
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "buses": {}, "kind": "logic", "gating": False, "filler": False}
                cells[name] = cell
            elif cell is not None and len(stack) == 3:
                if kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell["state"] = True
                elif kind == "memory":
                    cell["memory"] = True
                elif kind == "pin":
                    cell["pins"][name] = {"direction": None, "clock": False, "capacitance": 0.0}
                elif kind == "bus":
                    cell["buses"][name] = {"direction": None, "clock": False, "capacitance": 0.0}
        elif token == "}":
            if not stack:
                raise SplitError(f"{path}:{line_of(text, match.start())}: unbalanced brace")
            kind, name = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            statement = []
        elif token == "\n" and not re.match(r"\w+\s*:\s*\S", " ".join(statement)):
            continue
        elif token in (";", "\n"):
            attribute = " ".join(statement)
            statement = []
            found = re.match(r"(\w+)\s*:\s*(.*)$", attribute, re.S)
            if not found or cell is None:
                continue
            key, value = found.group(1), found.group(2).strip().strip('"')
            if len(stack) == 2:
                if key == "clock_gating_integrated_cell":
                    cell["gating"] = True
                elif key == "is_filler_cell" and value == "true":
                    cell["filler"] = True
            elif len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                group = cell["pins" if stack[-1][0] == "pin" else "buses"][stack[-1][1]]
                if key == "direction":
                    group["direction"] = value
                elif key == "clock":
                    group["clock"] = value == "true"
                elif key == "capacitance":
                    group["capacitance"] = float(value)
        else:
            statement.append(token)
    if stack:
        raise SplitError(f"{path}: ends inside group {stack[-1][0]} ({stack[-1][1]})")


def finish_cells(cells):
    for cell in cells.values():
        signal = [pin for pin in list(cell["pins"].values()) + list(cell["buses"].values())
                  if pin["direction"] in ("input", "output", "inout")]
        if cell.get("memory"):
            cell["kind"] = "macro"
        elif cell["gating"]:
            cell["kind"] = "gate"
        elif cell.get("state"):
            cell["kind"] = "register"
        elif cell["filler"] or not signal:
            cell["kind"] = "physical"


def cell_pin(cell, pin):
    """Liberty data of a pin, or of the bus that holds a bus bit."""
    if pin in cell["pins"] and cell["pins"][pin]["direction"]:
        return cell["pins"][pin]
    bus = pin.split("[", 1)[0]
    if bus in cell["buses"]:
        return cell["buses"][bus]
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]|\S")


class Netlist:

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.buses = {}
        try:
            self.text = open(path).read()
        except OSError as error:
            raise SplitError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = [(found.group(0), found.start()) for found in NETLIST_TOKEN.finditer(text)]
        self.position = 0
        self.parse()

    def fail(self, text):
        where = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise SplitError(f"{self.path}:{line_of(self.text, where)}: {text}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"unparsed statement, '{expected}' expected where '{token}' stands")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"unparsed statement, a name expected where '{token}' stands")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"unparsed statement, a number expected where '{token}' stands")
        return int(token)

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.take() != "module":
                self.fail("unparsed statement outside a module")
            modules += 1
            if modules > 1:
                self.fail("a second module; the netlist must be flat")
            self.name()
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    self.name()
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise SplitError(f"{self.path}: no module")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.range()
            while True:
                name = self.name()
                if bits:
                    self.buses[name] = bits
                if keyword != "wire":
                    members = self.expand(name, bits)
                    for member in members:
                        self.ports[member] = keyword
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take(";")
            return
        cell = self.name()
        instance = self.name()
        if instance in self.instances:
            self.fail(f"instance {instance} appears twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[instance] = (cell, pins)

    def expand(self, name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return nets
        if re.match(r"\d+'", token):
            self.take()
            width = int(token.split("'")[0])
            return [None] * width
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.expand(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.buses:
            return self.expand(name, self.buses[name])
        return [name]


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SplitError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise SplitError(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SplitError(f"{path}:{number}: unparsed line, {len(fields)} fields: {line[:80]}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise SplitError(f"{path}:{number}: unparsed line, a power is not a number: {line[:80]}")
        if fields[0] in rows:
            raise SplitError(f"{path}:{number}: instance {fields[0]} appears twice")
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
            raise SplitError(f"{path}:{number}: total is not the sum of its parts: {line[:80]}")
        rows[fields[0]] = (fields[1], internal + switching, leakage)
    return rows


# ----------------------------------------------------------------------------
# Units, parts and classes
# ----------------------------------------------------------------------------

def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else None


def part_of(instance, unit, macro_units, test_units):
    """Part of a register's unit: memory test, test compare or functional."""
    local = instance.split(".", 1)[1] if "." in instance else instance
    if unit in macro_units and local.startswith("test_fail"):
        return COMPARE
    if unit in macro_units and local.startswith("test_"):
        return TEST
    if unit in test_units:
        return TEST
    return MAIN


def split_power(netlist, table, cells, test_units):
    """Power of every (unit, part) row and class, in W, and a few counts."""
    # Every table row in the netlist, and the other way round
    for instance, (cell_name, _, _) in table.items():
        if instance in netlist.instances:
            if netlist.instances[instance][0] != cell_name:
                raise SplitError(f"{instance} is {cell_name} in the table and "
                                 f"{netlist.instances[instance][0]} in the netlist")
            continue
        if cell_name in cells and cells[cell_name]["kind"] == "physical":
            continue
        raise SplitError(f"{instance} ({cell_name}) of the power table is not in {netlist.path}")
    for instance, (cell_name, _) in netlist.instances.items():
        if cell_name not in cells:
            raise SplitError(f"cell {cell_name} of {instance} is in no Liberty file given")
        if instance not in table:
            raise SplitError(f"{instance} of {netlist.path} has no row in the power table")

    # Connectivity
    drivers = {}
    loads = defaultdict(list)
    kinds = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        kinds[instance] = cell["kind"]
        for pin, net in pins.items():
            data = cell_pin(cell, pin)
            if data is None:
                raise SplitError(f"{instance}: cell {cell_name} has no pin {pin}")
            if net is None:
                continue
            if data["direction"] == "output":
                if net in drivers:
                    raise SplitError(f"net {net} has two drivers, {drivers[net][0]} and {instance}")
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin, data))
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = (None, port)

    # Register and macro units, and the parts of each register
    units = {}
    for instance, kind in kinds.items():
        unit = unit_of(instance)
        if kind in ("register", "macro") and unit is None:
            unit = "(top)"
        units[instance] = unit
    macro_units = {units[instance] for instance, kind in kinds.items() if kind == "macro"}
    parts = {}
    for instance, kind in kinds.items():
        if kind == "register":
            parts[instance] = part_of(instance, units[instance], macro_units, test_units)
        elif units[instance] is not None:
            parts[instance] = MAIN

    # Clock tree: every cell on the way back from a clock pin, through
    # logic cells and through clock gates by their clock input.
    tree = set()
    pending = []
    for net, net_loads in loads.items():
        for instance, pin, data in net_loads:
            if data["clock"]:
                pending.append(net)
                break
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets or net not in drivers:
            continue
        seen_nets.add(net)
        instance = drivers[net][0]
        if instance is None or kinds[instance] not in ("logic", "gate"):
            continue
        tree.add(instance)
        cell = cells[netlist.instances[instance][0]]
        for pin, source in netlist.instances[instance][1].items():
            data = cell_pin(cell, pin)
            if source is None or data["direction"] != "input":
                continue
            if kinds[instance] == "gate" and not data["clock"]:
                continue
            pending.append(source)
    for instance, kind in kinds.items():
        if kind == "gate" or (kind == "logic" and re.match(r"clk(buf|load)_", instance)):
            tree.add(instance)

    def outputs(instance):
        cell = cells[netlist.instances[instance][0]]
        for pin, net in netlist.instances[instance][1].items():
            if net is not None and cell_pin(cell, pin)["direction"] == "output":
                yield net

    # Clock sinks below each tree cell, weighted by pin capacitance
    sinks = {}
    leaves = set()

    def tree_sinks(instance):
        if instance in sinks:
            return sinks[instance]
        weights = Counter()
        for net in outputs(instance):
            for load, pin, data in loads.get(net, ()):
                if load in tree:
                    weights.update(tree_sinks(load))
                elif kinds[load] in ("register", "macro") and data["clock"]:
                    weights[(units[load], parts[load])] += data["capacitance"] or 1e-6
                    leaves.add(instance)
        sinks[instance] = weights
        return weights

    shares = {}
    for instance in tree:
        weights = tree_sinks(instance)
        total = sum(weights.values())
        if units[instance] is not None:
            shares[instance] = {(units[instance], MAIN): 1.0}
        elif total and (instance in leaves or len({unit for unit, _ in weights}) == 1):
            shares[instance] = {key: weight / total for key, weight in weights.items()}
        else:
            shares[instance] = {(SHARED_TREE, MAIN): 1.0}

    # Logic: a forward walk to the register, macro and gate inputs and the
    # output ports, with a share for each endpoint pin reached.
    endpoint_ids = {}
    endpoint_keys = []

    def endpoint(pin, key):
        if pin not in endpoint_ids:
            endpoint_ids[pin] = len(endpoint_keys)
            endpoint_keys.append(key)
        return endpoint_ids[pin]

    def direct(instance):
        found = set()
        follow = []
        for net in outputs(instance):
            if netlist.ports.get(net) == "output":
                found.add(endpoint(net, (OUTPUTS, MAIN)))
            for load, pin, data in loads.get(net, ()):
                if load in tree:
                    found.add(endpoint((load, pin), max(shares[load], key=shares[load].get)))
                elif kinds[load] == "logic":
                    follow.append(load)
                elif kinds[load] in ("register", "macro"):
                    found.add(endpoint((load, pin), (units[load], parts[load])))
        return found, follow

    logic = [instance for instance, kind in kinds.items() if kind == "logic" and instance not in tree]
    reach = {}
    expanded = {}
    for start in logic:
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if done:
                found, follow = expanded.pop(instance)
                total = set(found)
                for load in follow:
                    total |= reach[load]
                reach[instance] = frozenset(total)
                continue
            if instance in reach:
                continue
            if instance in expanded:
                raise SplitError(f"combinational loop through {instance}")
            expanded[instance] = direct(instance)
            stack.append((instance, True))
            for load in expanded[instance][1]:
                if load not in reach:
                    stack.append((load, False))

    for instance in logic:
        if units[instance] is not None:
            shares[instance] = {(units[instance], MAIN): 1.0}
            continue
        counts = Counter(endpoint_keys[index] for index in reach[instance])
        total = sum(counts.values())
        if not total:
            shares[instance] = {(NO_LOAD, MAIN): 1.0}
        else:
            shares[instance] = {key: count / total for key, count in counts.items()}

    # Rows
    rows = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    for instance, (cell_name, dynamic, leakage) in table.items():
        kind = kinds.get(instance, "physical")
        if kind == "physical":
            row_shares = {(PHYSICAL, MAIN): 1.0}
            power_class = "logic"
        elif kind in ("register", "macro"):
            row_shares = {(units[instance], parts[instance]): 1.0}
            power_class = "registers" if kind == "register" else "macros"
        else:
            row_shares = shares[instance]
            power_class = "clock" if instance in tree else "logic"
        for key, share in row_shares.items():
            rows[key][power_class] += dynamic * share
            rows[key]["leakage"] += leakage * share

    # Sign-off's classes carry their own leakage
    classes = dict.fromkeys(CLASSES, 0.0)
    for instance, (cell_name, dynamic, leakage) in table.items():
        kind = kinds.get(instance, "physical")
        if kind == "macro":
            power_class = "macros"
        elif kind == "register":
            power_class = "registers"
        elif instance in tree:
            power_class = "clock"
        else:
            power_class = "logic"
        classes[power_class] += dynamic + leakage
        classes["leakage"] += leakage

    counts = {
        "instances": len(netlist.instances),
        "fill": len(table) - len(netlist.instances),
        "tree": len(tree),
        "registers": sum(1 for kind in kinds.values() if kind == "register"),
        "macros": sum(1 for kind in kinds.values() if kind == "macro"),
        "endpoints": len(endpoint_keys),
    }
    return rows, classes, counts


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def row_order(keys):
    units = sorted({unit for unit, _ in keys if not unit.startswith("(")})
    special = [unit for unit in (SHARED_TREE, OUTPUTS, NO_LOAD, PHYSICAL, "(top)")
               if any(key[0] == unit for key in keys)]
    for unit in units + special:
        unit_parts = [part for part in PART_ORDER if (unit, part) in keys]
        yield unit, unit_parts


def print_table(title, rows, signed=False):
    keys = set(rows)
    width = 9
    sign = "+" if signed else ""

    def number(value):
        return f"{round(value * 1e3, 3) + 0.0:>{sign}{width}.3f}"

    print(title)
    print()
    header = f"{'unit':<28}" + "".join(f"{heading:>{width + 1}}" for heading in HEADINGS) + f"{'total':>{width + 1}}"
    print(header)
    print("-" * len(header))
    totals = dict.fromkeys(CLASSES, 0.0)
    for unit, unit_parts in row_order(keys):
        unit_sum = dict.fromkeys(CLASSES, 0.0)
        for part in unit_parts:
            for power_class in CLASSES:
                unit_sum[power_class] += rows[(unit, part)][power_class]
        for power_class in CLASSES:
            totals[power_class] += unit_sum[power_class]
        print(f"{unit:<28}" + "".join(f" {number(unit_sum[c])}" for c in CLASSES)
              + f" {number(sum(unit_sum.values()))}")
        if unit_parts != [MAIN]:
            for part in unit_parts:
                values = rows[(unit, part)]
                print(f"{'  ' + part:<28}" + "".join(f" {number(values[c])}" for c in CLASSES)
                      + f" {number(sum(values.values()))}")
    print("-" * len(header))
    print(f"{'total':<28}" + "".join(f" {number(totals[c])}" for c in CLASSES)
          + f" {number(sum(totals.values()))}")
    print()
    print("Units are indented into their parts, and the total adds the unit rows. A logic cell without a")
    print("unit in its name is shared among the units of the register, macro and clock gate inputs and")
    print("output ports that it reaches, in proportion to their count. A clock tree cell goes to the units")
    print("of the clock pins below it by their capacitance when it drives clock pins itself or all of them")
    print("lie in one unit, and to the shared clock tree otherwise.")
    print()

    # Memory test parts of every unit together
    print("Memory test parts of all units together")
    print()
    print(header)
    print("-" * len(header))
    for part in (TEST, COMPARE):
        values = dict.fromkeys(CLASSES, 0.0)
        units = 0
        for (unit, row_part), row in rows.items():
            if row_part == part:
                units += 1
                for power_class in CLASSES:
                    values[power_class] += row[power_class]
        label = f"{part} ({units} units)"
        print(f"{label:<28}" + "".join(f" {number(values[c])}" for c in CLASSES)
              + f" {number(sum(values.values()))}")
    print()
    return totals


def check_report(path, classes):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SplitError(f"cannot read the figures of {path}: {error}")
    classes = dict(classes)
    classes["total"] = sum(classes[power_class] for power_class in CLASSES if power_class != "leakage")
    failed = []
    print(f"Classes with their own leakage against {path}")
    print()
    print(f"{'class':<12}{'table mW':>12}{'sign-off mW':>14}{'difference':>12}")
    for power_class, figure in SIGNOFF_FIGURES.items():
        if figure not in figures:
            raise SplitError(f"{path} has no figure {figure}")
        ours = classes[power_class] * 1e3
        theirs = float(figures[figure])
        difference = (ours - theirs) / theirs if theirs else 0.0
        label = "clock tree" if power_class == "clock" else power_class
        print(f"{label:<12}{ours:>12.3f}{theirs:>14.3f}{round(difference * 100, 2) + 0.0:>+11.2f}%")
        if abs(difference) > TOLERANCE:
            failed.append(label)
    print()
    if failed:
        print(f"SPLIT CHECK FAIL: {', '.join(failed)} differ from sign-off by more than {TOLERANCE * 100:.1f} %")
        return 1
    print(f"SPLIT CHECK PASS: every class within {TOLERANCE * 100:.1f} % of sign-off")
    return 0


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    return [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(kit, "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
            os.path.join(kit, "RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib")]


def split(table_path, netlist_path, cells, test_units):
    table = read_table(table_path)
    netlist = Netlist(netlist_path)
    return split_power(netlist, table, cells, test_units)


def main():
    parser = argparse.ArgumentParser(description="Workload power by unit and power class, in mW.")
    parser.add_argument("table", help="instances.tsv of sign-off's power check")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--liberty", action="append", help="Liberty file, once a file (default: the kit's typical)")
    parser.add_argument("--test-unit", action="append", default=None,
                        help="unit whose registers all belong to the memory test (default: u_mbist)")
    parser.add_argument("--report", help="sign-off's report.json, whose class figures the table must meet")
    parser.add_argument("--minus", nargs=2, metavar=("TABLE", "NETLIST"),
                        help="a second layout, whose table is subtracted row by row")
    parser.add_argument("--minus-report", help="report.json of the second layout")
    arguments = parser.parse_args()
    test_units = set(arguments.test_unit or ["u_mbist"])

    try:
        cells = {}
        for path in arguments.liberty or default_liberty():
            read_liberty(path, cells)
        finish_cells(cells)

        rows, classes, counts = split(arguments.table, arguments.netlist, cells, test_units)
        print(f"{arguments.table}: {counts['instances']} instances ({counts['registers']} registers, "
              f"{counts['macros']} macros, {counts['tree']} clock tree cells), {counts['fill']} fill cells, "
              f"{counts['endpoints']} endpoint pins reached")
        print()
        totals = print_table(f"Power by unit and class, mW ({arguments.netlist})", rows)
        status = check_report(arguments.report, classes) if arguments.report else 0

        if arguments.minus:
            base_rows, base_classes, base_counts = split(*arguments.minus, cells, test_units)
            print(f"{arguments.minus[0]}: {base_counts['instances']} instances ({base_counts['registers']} "
                  f"registers, {base_counts['macros']} macros, {base_counts['tree']} clock tree cells)")
            print()
            base_totals = print_table(f"Power by unit and class, mW ({arguments.minus[1]})", base_rows)
            if arguments.minus_report:
                status |= check_report(arguments.minus_report, base_classes)
            difference = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
            for key in set(rows) | set(base_rows):
                for power_class in CLASSES:
                    difference[key][power_class] = (rows.get(key, {}).get(power_class, 0.0)
                                                    - base_rows.get(key, {}).get(power_class, 0.0))
            print_table("Difference, first layout minus second, mW", difference, signed=True)
            print(f"Total {sum(totals.values()) * 1e3:.3f} mW minus {sum(base_totals.values()) * 1e3:.3f} mW")
    except SplitError as error:
        print(f"SPLIT ERROR: {error}", file=sys.stderr)
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
