# ============================================================================
# check_models.py : corner order and clock figures of the timing models
# ============================================================================

import re
import sys

CORNERS = [
    ("slow", 1.08, 125.0),
    ("typical", 1.20, 25.0),
    ("fast", 1.32, -40.0),
]
CLOCKS = ("core_clk", "ring_clk")

problems = []


def problem(text):
    print(f"MODEL-CHECK-ERROR: {text}")
    problems.append(text)


def parse(text):
    """Liberty text as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?', text)
    root = ("root", "", {}, [])
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            head = " ".join(statement)
            match = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
            kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else (head, "")
            group = (kind, name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            statement = []
        elif token == ";":
            line = " ".join(statement)
            match = re.match(r"(\w+)\s*:\s*(.*)$", line, re.S) or re.match(r"(\w+)\s*\((.*)\)$", line, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
            statement = []
        else:
            statement.append(token)
    return root


def values(group):
    numbers = re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", group[2].get("values", ""))
    return [float(number) for number in numbers]


def read_model(path, corner, voltage, temperature):
    try:
        with open(path) as handle:
            root = parse(handle.read())
    except OSError as error:
        problem(f"{corner}: cannot read {path}: {error}")
        return None
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        problem(f"{corner}: {path} holds {len(libraries)} libraries")
        return None
    library = libraries[0]
    if abs(float(library[2].get("nom_voltage", "nan")) - voltage) > 1e-6 or \
       abs(float(library[2].get("nom_temperature", "nan")) - temperature) > 1e-6:
        problem(f"{corner}: {path} is at {library[2].get('nom_voltage')} V and "
                f"{library[2].get('nom_temperature')} C, not {voltage} V and {temperature} C")
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        problem(f"{corner}: {path} holds {len(cells)} cells")
        return None
    pins = {}
    for child in cells[0][3]:
        members = child[3] if child[0] == "bus" else [child]
        for pin in members:
            if pin[0] == "pin":
                pins[pin[1]] = pin
    model = {"outputs": {}, "insertion": {}, "capacitance": {}}
    for name, pin in pins.items():
        arcs = [group for group in pin[3] if group[0] == "timing"]
        if name in CLOCKS:
            model["capacitance"][name] = float(pin[2].get("capacitance", "nan"))
            for arc in arcs:
                if arc[2].get("timing_type") == "max_clock_tree_path":
                    rises = [values(table) for table in arc[3] if table[0] == "cell_rise"]
                    if rises and rises[0]:
                        model["insertion"][name] = rises[0][0]
        if pin[2].get("direction") != "output":
            continue
        delays = {}
        for arc in arcs:
            if arc[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            clock = arc[2].get("related_pin")
            for table in arc[3]:
                if table[0] in ("cell_rise", "cell_fall") and values(table):
                    delays[clock] = max(delays.get(clock, 0.0), values(table)[0])
        if not delays:
            problem(f"{corner}: output {name} has no clock-to-output arc")
        model["outputs"][name] = delays
    for clock in CLOCKS:
        if clock not in model["insertion"]:
            problem(f"{corner}: clock {clock} has no clock tree delay")
    return model


def main():
    if len(sys.argv) != 4:
        print("usage: check_models.py SLOW.lib TYPICAL.lib FAST.lib")
        return 2
    models = {}
    for (corner, voltage, temperature), path in zip(CORNERS, sys.argv[1:]):
        models[corner] = read_model(path, corner, voltage, temperature)
    if any(model is None for model in models.values()):
        print("MODEL CHECK FAIL")
        return 1

    # Every clock-to-output figure must fall from slow to typical to fast.
    slow, typical, fast = (models[corner] for corner, _, _ in CORNERS)
    if set(slow["outputs"]) != set(fast["outputs"]) or set(slow["outputs"]) != set(typical["outputs"]):
        problem("the models do not list the same outputs")
    compared = 0
    for name, delays in sorted(slow["outputs"].items()):
        for clock, slow_delay in delays.items():
            typical_delay = typical["outputs"].get(name, {}).get(clock)
            fast_delay = fast["outputs"].get(name, {}).get(clock)
            if typical_delay is None or fast_delay is None:
                problem(f"{name} from {clock}: arc missing at another corner")
                continue
            compared += 1
            if not fast_delay < typical_delay < slow_delay:
                problem(f"{name} from {clock}: clock to output {fast_delay:.4f} fast, "
                        f"{typical_delay:.4f} typical, {slow_delay:.4f} slow")

    print(f"{'corner':8s} {'clock':9s} {'insertion_ns':>12s} {'pin_cap_pf':>11s} {'max_clk_to_q_ns':>16s}")
    for corner, _, _ in CORNERS:
        model = models[corner]
        for clock in CLOCKS:
            outputs = [delays[clock] for delays in model["outputs"].values() if clock in delays]
            print(f"{corner:8s} {clock:9s} {model['insertion'].get(clock, float('nan')):12.4f} "
                  f"{model['capacitance'].get(clock, float('nan')):11.4f} "
                  f"{max(outputs) if outputs else float('nan'):16.4f}")
    if problems:
        print(f"MODEL CHECK FAIL: {len(problems)} problem(s)")
        return 1
    print(f"MODEL CHECK PASS: {compared} clock-to-output arcs fall from slow to fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
