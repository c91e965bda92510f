#!/usr/bin/env python3
# ============================================================================
# cut_point_equivalence.py : register-matched equivalence of two flat designs
# ============================================================================
"""Two flattened designs, written by Yosys as JSON, compared register by
register. Every register output becomes a free input shared by the
registers of the same name, and every black box output one shared by the
instances of the same name. The next state of each register in scope, the
enable pins of each clock gate in scope and the inputs of each black box in
scope are then proved equal for every input, in Yosys.

Only a full proof exits with 0. An unmatched register or compare point in
scope, a clock that differs, an undecided point or a failed run exits
with 1.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
from collections import Counter, defaultdict

TRANSPARENT = {"$_BUF_", "$buf", "$pos"}
INVERTING = {"$_NOT_", "$not"}
PORT_NAME = str.maketrans("[]", "<>")
LABEL_NAME = str.maketrans("<>", "[]")
FINE_FLOP = re.compile(r"^\$_DFF_([NP])(?:([NP])([01]))?_$")
STATE_CELL = re.compile(r"^\$(_?(s?dff|adff|aldff|adlatch|dlatch|sr|ff)|mem)", re.IGNORECASE)
SIDE_NAME = {"gold": "reference", "gate": "netlist"}


class CheckError(Exception):
    pass


def bit_label(name, wire, index):
    if len(wire["bits"]) == 1 and "offset" not in wire:
        return name
    offset = wire.get("offset", 0)
    if wire.get("upto"):
        return f"{name}[{offset + len(wire['bits']) - 1 - index}]"
    return f"{name}[{offset + index}]"


def unit(name):
    return name.split(":")[-1].split(".")[0]


def in_scope(name, scopes):
    return any(name.startswith(scope + ".") for scope in scopes)


# ----------------------------------------------------------------------------
# Reading one side
# ----------------------------------------------------------------------------

class Side:
    def __init__(self, tag, path, top, gate_type):
        self.tag = tag
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = defaultdict(list)
        for name, wire in module["netnames"].items():
            if wire.get("hide_name") or name.startswith("$"):
                continue
            for index, bit in enumerate(wire["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(bit_label(name, wire, index))
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        self.flops, self.gates, self.boxes, self.logic = [], {}, {}, {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
            kind = cell["type"]
            if kind == gate_type:
                self.gates[name] = cell
            elif kind in ("$dff", "$adff", "$aldff") or FINE_FLOP.match(kind):
                self.flops.extend(self.flop_bits(name, cell))
            elif STATE_CELL.match(kind):
                raise CheckError(f"{tag}: {name} is a {kind}, which this check does not model")
            elif kind.startswith("$"):
                self.logic[name] = cell
            else:
                self.boxes[name] = cell

    def flop_bits(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        if kind.startswith("$_"):
            match = FINE_FLOP.match(kind)
            clock, data, output = connections["C"], connections["D"], connections["Q"]
            rising = match.group(1) == "P"
            reset = None
            if match.group(2):
                reset = (connections["R"][0], match.group(2) == "P", int(match.group(3)))
            return [dict(cell=name, clock=clock[0], rising=rising, data=data[0], output=output[0], reset=reset)]
        parameters = cell["parameters"]
        rising = int(parameters["CLK_POLARITY"], 2) == 1
        bits = []
        for index, output in enumerate(connections["Q"]):
            reset = None
            if kind == "$adff":
                value = int(parameters["ARST_VALUE"][::-1][index])
                reset = (connections["ARST"][0], int(parameters["ARST_POLARITY"], 2) == 1, value)
            elif kind == "$aldff":
                reset = (connections["ALOAD"][0], int(parameters["ALOAD_POLARITY"], 2) == 1,
                         connections["AD"][index])
            bits.append(dict(cell=name, clock=connections["CLK"][0], rising=rising,
                             data=connections["D"][index], output=output, reset=reset))
        return bits

    # A flattened library cell keeps the netlist's instance name, which
    # names the register where a buffer has taken over its output net.
    def labels(self, flop):
        names = list(self.names.get(flop["output"], []))
        match = re.match(r"^\$flatten\\([^$]+?)(?:\$\w+)?\.\$", flop["cell"])
        if match and match.group(1) not in names:
            names.append(match.group(1))
        return names

    # A clock is followed back through buffers and inverters to a port or
    # a clock gate's output.
    def clock_root(self, bit, gate_output):
        inverted = False
        seen = set()
        while True:
            if bit in seen or not isinstance(bit, int):
                return None
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                return None
            if source[0] == "port":
                return (f"port {source[1]}", inverted)
            cell = self.cells[source[1]]
            if source[1] in self.gates and source[2] == gate_output:
                return (f"gate {source[1]}", inverted)
            if cell["type"] in TRANSPARENT | INVERTING:
                inverted ^= cell["type"] in INVERTING
                bit = cell["connections"]["A"][0]
                continue
            return None


# ----------------------------------------------------------------------------
# Matching registers by name
# ----------------------------------------------------------------------------

# The deepest of a register's names is the one its own module gives it
def register_name(labels):
    return max(labels, key=lambda name: (name.count("."), name))


def match_flops(gold, gate):
    by_label = defaultdict(set)
    for number, flop in enumerate(gate.flops):
        for label in gate.labels(flop):
            by_label[label].add(number)
    pairs, gold_left, taken = [], [], set()
    for flop in gold.flops:
        labels = gold.labels(flop)
        hits = sorted({number for label in labels for number in by_label.get(label, ())})
        if len(hits) != 1 or hits[0] in taken:
            gold_left.append((flop, labels, "no register of the same name" if not hits else
                              "its name is shared by several registers"))
            continue
        taken.add(hits[0])
        label = register_name(labels)
        pairs.append((label, flop, gate.flops[hits[0]]))
    gate_left = [(flop, gate.labels(flop), "no register of the same name")
                 for number, flop in enumerate(gate.flops) if number not in taken]
    return pairs, gold_left, gate_left


# ----------------------------------------------------------------------------
# Cut model of one side
# ----------------------------------------------------------------------------

class CutModel:
    def __init__(self, side, constants):
        self.side = side
        self.constants = constants
        self.next_bit = 1 + max([bit for bit in side.driver if isinstance(bit, int)] +
                                [bit for cell in side.cells.values()
                                 for bits in cell["connections"].values()
                                 for bit in bits if isinstance(bit, int)])
        self.inputs = {}
        self.outputs = {}
        self.cells = {}
        self.free = {}
        self.created = set()
        self.reached = set()

    def new_bit(self):
        self.next_bit += 1
        self.created.add(self.next_bit)
        return self.next_bit

    def source(self, bit):
        if not isinstance(bit, int):
            if bit in ("0", "1"):
                return bit
            return self.free_input(f"undefined:{self.side.tag}:{len(self.free)}")
        driver = self.side.driver.get(bit)
        if driver is None:
            return self.free_input(f"undriven:{self.side.tag}:{bit}", bit)
        if driver[0] == "port" and driver[1] in self.constants:
            return self.constants[driver[1]]
        return bit

    def free_input(self, name, bit=None):
        if name not in self.free:
            self.free[name] = self.new_bit() if bit is None else bit
            self.inputs[name] = self.free[name]
        return self.free[name]

    def add_cell(self, kind, pins):
        name = f"$cut${len(self.cells)}"
        self.cells[name] = {"type": kind, "parameters": {}, "attributes": {},
                            "port_directions": {pin: "output" if pin == "Y" else "input" for pin in pins},
                            "connections": {pin: [bit] for pin, bit in pins.items()}}
        return pins.get("Y")

    def gate_or(self, bits):
        result = bits[0]
        for bit in bits[1:]:
            result = self.add_cell("$_OR_", {"A": result, "B": bit, "Y": self.new_bit()})
        return result

    # The cone of the compare points, with register outputs, black box
    # outputs and clock gate outputs as its inputs.
    def close(self, cut_inputs):
        side = self.side
        for name, bit in cut_inputs.items():
            self.inputs[name] = bit
        known = set(cut_inputs.values())
        stack = [bit for bit in self.outputs.values()] + \
                [pin for cell in list(self.cells.values()) for pin in
                 [bits[0] for port, bits in cell["connections"].items() if port != "Y"]]
        seen = set()
        renamed = {}
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen or bit in self.created:
                continue
            if bit in known:
                self.reached.add(bit)
                continue
            seen.add(bit)
            driver = side.driver.get(bit)
            if driver is None:
                renamed[bit] = self.source(bit)
                continue
            if driver[0] == "port":
                if driver[1] in self.constants:
                    renamed[bit] = self.constants[driver[1]]
                else:
                    self.inputs.setdefault(f"{driver[1]}[{driver[2]}]", bit)
                continue
            cell_name = driver[1]
            cell = side.logic.get(cell_name)
            if cell is None:
                raise CheckError(f"{side.tag}: {cell_name} ({side.cells[cell_name]['type']}) "
                                 "drives the cone but is no logic cell")
            if cell_name in self.cells:
                continue
            copy = dict(cell)
            copy["connections"] = {pin: list(bits) for pin, bits in cell["connections"].items()}
            self.cells[cell_name] = copy
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) != "output":
                    stack.extend(bits)
        for cell in self.cells.values():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    continue
                cell["connections"][pin] = [self.lookup(bit, renamed) for bit in bits]
        self.outputs = {name: self.lookup(bit, renamed) for name, bit in self.outputs.items()}
        for name, bit in self.outputs.items():
            if not isinstance(bit, int):
                self.outputs[name] = self.add_cell("$_BUF_", {"A": bit, "Y": self.new_bit()})

    def lookup(self, bit, renamed):
        if isinstance(bit, int):
            return renamed.get(bit, bit)
        if bit in ("0", "1"):
            return bit
        return self.free_input(f"undefined:{self.side.tag}:{len(self.free)}")

    def module(self, all_inputs, outputs):
        ports, netnames = {}, {}
        for name in sorted(all_inputs):
            if name not in self.inputs:
                self.inputs[name] = self.new_bit()
            bit = self.inputs[name]
            ports[name.translate(PORT_NAME)] = {"direction": "input", "bits": [bit]}
            netnames[name.translate(PORT_NAME)] = {"bits": [bit], "hide_name": 0}
        for name, bit in sorted(outputs.items()):
            ports[name.translate(PORT_NAME)] = {"direction": "output", "bits": [bit]}
            netnames[name.translate(PORT_NAME)] = {"bits": [bit], "hide_name": 0}
        return {"ports": ports, "cells": self.cells, "netnames": netnames}


# ----------------------------------------------------------------------------
# Compare points
# ----------------------------------------------------------------------------

def flop_clock(side, flop, gate_output):
    root = side.clock_root(flop["clock"], gate_output)
    if root is None:
        return None
    return (root[0], "rising" if flop["rising"] != root[1] else "falling")


def clock_text(clock):
    if clock is None:
        return "no clock"
    if clock[1] in ("rising", "falling"):
        return f"the {clock[1]} edge of {clock[0]}"
    return f"{clock[0]}, inverted" if clock[1] else clock[0]


def build(gold, gate, options):
    constants = dict(options.constants)
    models = {side.tag: CutModel(side, constants) for side in (gold, gate)}
    report = {"left out": [], "clock": [], "points": Counter()}
    scopes = options.scope

    pairs, gold_left, gate_left = match_flops(gold, gate)
    cut_inputs = {"gold": {}, "gate": {}}
    for label, gold_flop, gate_flop in pairs:
        cut_inputs["gold"][f"q:{label}"] = gold_flop["output"]
        cut_inputs["gate"][f"q:{label}"] = gate_flop["output"]
    for side, left in ((gold, gold_left), (gate, gate_left)):
        for flop, labels, reason in left:
            label = register_name(labels) if labels else flop["cell"]
            cut_inputs[side.tag][f"q:{side.tag}:{label}"] = flop["output"]
            if any(in_scope(name, scopes) for name in labels or [flop["cell"]]):
                report["left out"].append(f"register {label} ({side.tag}): {reason}")
    report["scoped registers"] = 0
    report["units"] = Counter()

    # Registers
    # A gated register loads when the gate's latched enable is high at the
    # rising edge of the gate's clock, and that enable is the OR of the
    # enable pins for a gate whose latch is open while the clock is low. Its
    # next state is then "enable ? D : Q", with the values that D sees. This
    # holds while the enable meets the gate's setup and hold checks, which
    # sign-off timing covers.
    for label, gold_flop, gate_flop in pairs:
        if not in_scope(label, scopes):
            continue
        report["scoped registers"] += 1
        report["units"][label.split(".")[0]] += 1
        clocks = {}
        for side, flop in (("gold", gold_flop), ("gate", gate_flop)):
            owner = gold if side == "gold" else gate
            model = models[side]
            clocks[side] = flop_clock(owner, flop, options.gate_output)
            state = model.source(flop["data"])
            if clocks[side] and clocks[side][0].startswith("gate "):
                cell = owner.gates[clocks[side][0][5:]]
                enable = model.gate_or([model.source(cell["connections"][pin][0])
                                        for pin in options.gate_enables])
                state = model.add_cell("$_MUX_", {"A": flop["output"], "B": state, "S": enable,
                                                  "Y": model.new_bit()})
            model.outputs[f"next:{label}"] = state
            reset = flop["reset"]
            if reset is not None:
                if side == "gold":
                    report["left out"].append(f"register {label}: the reference has an asynchronous "
                                              "control, which this check does not model")
                active = model.source(reset[0])
                if not reset[1]:
                    active = model.add_cell("$_NOT_", {"A": active, "Y": model.new_bit()})
                model.outputs[f"async:{label}"] = active
        if f"async:{label}" in models["gate"].outputs:
            models["gold"].outputs[f"async:{label}"] = "0"
        if None in clocks.values():
            report["left out"].append(f"register {label}: clock does not reach a port or a clock gate")
        elif clocks["gold"] != clocks["gate"]:
            report["clock"].append(f"register {label}: clocked by {clock_text(clocks['gold'])} in the reference "
                                   f"and by {clock_text(clocks['gate'])} in the netlist")
        report["points"]["register"] += 1

    # Clock gates
    gates = 0
    for name in sorted(set(gold.gates) | set(gate.gates)):
        if not in_scope(name, scopes):
            continue
        if name not in gold.gates or name not in gate.gates:
            report["left out"].append(f"clock gate {name}: only in the {'reference' if name in gold.gates else 'netlist'}")
            continue
        gates += 1
        roots = [side.clock_root(side.gates[name]["connections"][options.gate_clock][0], options.gate_output)
                 for side in (gold, gate)]
        if roots[0] is None or not roots[0][0].startswith("port "):
            report["left out"].append(f"clock gate {name}: its clock comes from no port, which this check does not model")
        elif roots[0] != roots[1]:
            report["clock"].append(f"clock gate {name}: clocked by {clock_text(roots[0])} in the reference "
                                   f"and by {clock_text(roots[1])} in the netlist")
        for pin in options.gate_enables:
            for side in (gold, gate):
                models[side.tag].outputs[f"pin:{name}/{pin}"] = models[side.tag].source(
                    side.gates[name]["connections"][pin][0])
            report["points"]["clock gate pin"] += 1

    if options.gates is not None and gates != options.gates:
        report["left out"].append(f"clock gates: {gates} in scope, not {options.gates}")
    report["gates"] = gates

    # Black boxes
    # Outputs are inputs shared by the instances of the same name. Inputs in
    # scope are compared, and those driven by a clock are held to the same
    # clock.
    for name in sorted(set(gold.boxes) | set(gate.boxes)):
        if name not in gold.boxes or name not in gate.boxes:
            report["left out"].append(f"black box {name}: only in the {'reference' if name in gold.boxes else 'netlist'}")
            continue
        for side in (gold, gate):
            cell = side.boxes[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        cut_inputs[side.tag][f"box:{name}/{pin}[{index}]"] = bit
        if not in_scope(name, scopes):
            continue
        for pin, direction in sorted(gold.boxes[name]["port_directions"].items()):
            if direction != "input":
                continue
            gold_bits = gold.boxes[name]["connections"][pin]
            gate_bits = gate.boxes[name]["connections"].get(pin, [])
            if len(gold_bits) != len(gate_bits):
                report["left out"].append(f"black box pin {name}/{pin}: widths differ")
                continue
            roots = [side.clock_root(bits[0], options.gate_output)
                     for side, bits in ((gold, gold_bits), (gate, gate_bits))]
            if len(gold_bits) == 1 and (roots[0] or roots[1]):
                if roots[0] != roots[1]:
                    report["clock"].append(f"black box pin {name}/{pin}: {clock_text(roots[0])} in the "
                                           f"reference and {clock_text(roots[1])} in the netlist")
                continue
            for index in range(len(gold_bits)):
                for side, bits in (("gold", gold_bits), ("gate", gate_bits)):
                    models[side].outputs[f"pin:{name}/{pin}[{index}]"] = models[side].source(bits[index])
                report["points"]["black box pin"] += 1

    for side in (gold, gate):
        models[side.tag].close(cut_inputs[side.tag])
    return models, report


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# All points are proved at once, since the miter's trigger is the OR of
# every mismatch. A model names the points that differ in it. Where there
# is one, the points are also proved one by one with the compare points in
# their cones taken as equal, which leaves the first differences, and each
# of these must show a model of its own.
MITER = """read_json gold.json
read_json gate.json
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
"""
SPLIT = """read_json gold.json
read_json gate.json
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
"""
SOLVE = "sat -set-def-inputs -prove {signal} {value} -show-outputs -timeout {timeout}\n"
PROVED = "SAT proof finished - no model found: SUCCESS!"
FOUND = "SAT proof finished - model found: FAIL!"
TIMEOUT = "Interrupted SAT solver: TIMEOUT!"


def run_yosys(folder, name, script, timeout):
    (folder / f"{name}.ys").write_text(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=folder,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} did not end within {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"{name} ended with exit code {result.returncode}, see {folder / name}.log")
    return (folder / f"{name}.log").read_text()


def port(name):
    return "\\" + name.translate(PORT_NAME)


def prove(models, folder, timeout):
    names = set(models["gold"].inputs) | set(models["gate"].inputs)
    points = sorted(models["gold"].outputs)
    for tag, model in models.items():
        design = {"creator": "cut_point_equivalence.py", "modules": {tag: model.module(names, model.outputs)}}
        (folder / f"{tag}.json").write_text(json.dumps(design))

    log = run_yosys(folder, "miter", MITER + SOLVE.format(signal="trigger", value=0, timeout=timeout),
                    timeout + 300)
    if PROVED in log and TIMEOUT not in log:
        return dict(proved=points, differ=[], first=[], undecided=[])
    if FOUND not in log:
        return dict(proved=[], differ=[], first=[], undecided=points)
    differ = sorted(name.translate(LABEL_NAME) for name in
                    re.findall(r"^\s*\\cmp_(\S+)\s+0\s", log, re.MULTILINE))
    if not differ:
        raise CheckError(f"the model in {folder / 'miter.log'} shows no differing point")

    log = run_yosys(folder, "split", SPLIT, timeout + 300)
    unproven = sorted({name.translate(LABEL_NAME) for name in
                       re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold \\", log)})
    script = MITER + "".join(SOLVE.format(signal=port("cmp_" + name), value=1, timeout=timeout)
                             for name in unproven)
    log = run_yosys(folder, "first", script, timeout * (len(unproven) + 1) + 300)
    # One section of the log for each solver call, in the order of the points
    sections = log.split("Executing SAT pass")[1:]
    sections += [""] * (len(unproven) - len(sections))
    first = [name for name, text in zip(unproven, sections) if FOUND in text and TIMEOUT not in text]
    undecided = [name for name in unproven if name not in first]
    proved = [name for name in points if name not in unproven]
    return dict(proved=proved, differ=differ, first=first, undecided=undecided)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", action="append", required=True, help="instance whose registers are compared")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, as NAME=0")
    parser.add_argument("--gate-type", required=True)
    parser.add_argument("--gate-clock", default="CLK")
    parser.add_argument("--gate-output", default="GCLK")
    parser.add_argument("--gate-enables", default="GATE,SCE")
    parser.add_argument("--gates", type=int, help="number of clock gates that the scope must hold")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each round of the solver")
    options = parser.parse_args()
    options.gate_enables = options.gate_enables.split(",")
    options.constants = [tuple(entry.split("=")) for entry in options.constant]
    folder = pathlib.Path(options.folder)
    folder.mkdir(parents=True, exist_ok=True)

    try:
        gold = Side("gold", options.gold, options.top, options.gate_type)
        gate = Side("gate", options.gate, options.top, options.gate_type)
        models, report = build(gold, gate, options)
        for tag in ("gold", "gate"):
            only = sorted(name for name in models[tag].outputs
                          if name not in models["gold" if tag == "gate" else "gate"].outputs)
            for name in only:
                report["left out"].append(f"compare point {name}: only in the {'reference' if tag == 'gold' else 'netlist'}")
                del models[tag].outputs[name]
        result = prove(models, folder, options.timeout)
    except CheckError as error:
        print(f"CUT POINT EQUIVALENCE FAIL: {error}")
        sys.exit(1)

    print(f"registers in scope: {report['scoped registers']} (" +
          ", ".join(f"{unit} {number}" for unit, number in sorted(report["units"].items())) + ")")
    print(f"clock gates in scope: {report['gates']}")
    print("compare points: " + ", ".join(f"{number} {kind}s" for kind, number in sorted(report["points"].items())) +
          f", {len(models['gold'].outputs)} in all with the asynchronous controls")
    print(f"cone cells: {len(models['gold'].cells)} in the reference, {len(models['gate'].cells)} in the netlist")
    for tag, model in models.items():
        reached = model.reached | set(model.free.values())
        names = sorted(name for name, bit in model.inputs.items() if bit in reached)
        shared = Counter(unit(name) for name in names if name.startswith("q:") and name.count(":") == 1
                         and not in_scope(name[2:], options.scope))
        alone = Counter(unit(name) for name in names if name.startswith(f"q:{tag}:"))
        print(f"cut registers outside the scope in the {SIDE_NAME[tag]} cone: " +
              ", ".join(f"{name} {number}" for name, number in sorted(shared.items())))
        if alone:
            print(f"registers of the {SIDE_NAME[tag]} alone in its cone, free there: " +
                  ", ".join(f"{name} {number}" for name, number in sorted(alone.items())))
        undefined = [name for name in names if name.startswith("undefined:")]
        if undefined:
            print(f"undefined values in the {SIDE_NAME[tag]} cone, each a free input: {len(undefined)}")
        for name in names:
            if name.startswith("undriven:"):
                print(f"undriven net in the {SIDE_NAME[tag]} cone, a free input: {name}")
    for line in report["left out"]:
        print(f"left out: {line}")
    for line in report["clock"]:
        print(f"clock differs: {line}")
    for name in result["differ"]:
        print(f"differs: {name}")
    for name in result["first"]:
        print(f"first difference: {name}")
    for name in result["undecided"]:
        print(f"undecided: {name}")
    count = len(models["gold"].outputs)
    proved = len(result["proved"])
    if result["differ"] or result["undecided"]:
        print(f"proved {proved} of {count} compare points, each with the compare points in its cone taken as equal")
    else:
        print(f"proved {proved} of {count} compare points")
    if report["left out"] or report["clock"] or result["differ"] or result["undecided"] or proved != count or count == 0:
        print(f"CUT POINT EQUIVALENCE FAIL: {len(result['differ'])} differ, {len(result['undecided'])} undecided, "
              f"{len(report['clock'])} clocks differ, {len(report['left out'])} left out")
        sys.exit(1)
    print(f"CUT POINT EQUIVALENCE PASS: {proved} compare points proved")


if __name__ == "__main__":
    main()
