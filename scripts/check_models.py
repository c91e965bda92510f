# ============================================================================
# check_models.py : timing models against corner order and flat timing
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


def corner_order(paths):
    models = {}
    for (corner, voltage, temperature), path in zip(CORNERS, paths):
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


# ----------------------------------------------------------------------------
# Models against flat timing
# ----------------------------------------------------------------------------

TOLERANCE = 0.005

# Figure kinds in table order. Each is compared as the amount by which the
# model is better than flat timing for the chip: more slack, a shorter
# minimum period, a later earliest or an earlier latest clock arrival, or
# more pulse width slack at the block's clock pin than at any sink.
KINDS = {
    "input_setup": "input setup slack",
    "input_hold": "input hold slack",
    "output_max": "output max slack",
    "output_min": "output min slack",
    "period": "minimum period",
    "tree_max_rise": "latest clock rise",
    "tree_max_fall": "latest clock fall",
    "tree_min_rise": "earliest clock rise",
    "tree_min_fall": "earliest clock fall",
    "pulse_high": "high pulse slack",
    "pulse_low": "low pulse slack",
}
PORT_KINDS = ("input_setup", "input_hold", "output_max", "output_min")
POINTS = ("sharp", "soft", "light")
for point in POINTS:
    for kind in PORT_KINDS:
        KINDS[f"{kind}@{point}"] = f"{KINDS[kind]}, {point}"
FIELDS = {"mean_arrival": 4, "period": 4, "input_setup": 4, "input_hold": 4, "output_max": 4, "output_min": 4,
          "tree_min_rise": 4, "tree_max_rise": 4, "tree_min_fall": 4, "tree_max_fall": 4,
          "register_setup": 4, "clock_pin_rise": 6, "clock_pin_fall": 6, "pulse_high": 4, "pulse_low": 4,
          **{kind: 4 for kind in KINDS if "@" in kind}}


def read_figures(path, corner):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problem(f"{corner}: cannot read {path}: {error}")
        return None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            problem(f"{corner}: unparsed line in {path}: {line}")
            return None
        try:
            values = [float(field) for field in fields[3:]]
        except ValueError:
            problem(f"{corner}: unparsed line in {path}: {line}")
            return None
        figures[(fields[0], fields[1], fields[2])] = values if len(values) > 1 else values[0]
    return figures


def interpolate(axis, table, value):
    if value <= axis[0]:
        return table[0]
    for index in range(1, len(axis)):
        if value <= axis[index]:
            share = (value - axis[index - 1]) / (axis[index] - axis[index - 1])
            return table[index - 1] + share * (table[index] - table[index - 1])
    return table[-1]


def clock_tables(path, corner):
    """{clock: {timing type: {cell_rise|cell_fall|period: (axis, values)}}} of a model."""
    try:
        with open(path) as handle:
            root = parse(handle.read())
    except OSError as error:
        problem(f"{corner}: cannot read {path}: {error}")
        return None
    library = [group for group in root[3] if group[0] == "library"]
    cells = [group for group in library[0][3] if group[0] == "cell"] if len(library) == 1 else []
    if len(cells) != 1:
        problem(f"{corner}: {path} holds no single cell")
        return None
    axes = {}
    for group in library[0][3]:
        if group[0] == "lu_table_template":
            axis = re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", group[2].get("index_1", ""))
            axes[group[1]] = [float(item) for item in axis]
    found = {}
    for pin in cells[0][3]:
        if pin[0] != "pin" or pin[2].get("clock") != "true":
            continue
        for arc in pin[3]:
            kind = arc[2].get("timing_type", "")
            for table in arc[3]:
                if kind == "minimum_period" and table[0] == "rise_constraint":
                    found.setdefault(pin[1], {})["period"] = values(table)[0]
                elif kind.endswith("clock_tree_path") and table[0] in ("cell_rise", "cell_fall"):
                    axis = axes.get(table[1], [])
                    if len(axis) != len(values(table)):
                        problem(f"{corner}: {pin[1]} {kind} does not match template {table[1]}")
                        continue
                    found.setdefault(pin[1], {})[(kind, table[0])] = (axis, values(table))
    return found


def compare_corner(corner, model_path, flat_path, harness_path):
    flat = read_figures(flat_path, corner)
    harness = read_figures(harness_path, corner)
    tables = clock_tables(model_path, corner)
    if flat is None or harness is None or tables is None:
        return None

    rows = []
    for key, value in flat.items():
        kind, name, clock = key
        if kind.split("@")[0] in PORT_KINDS + ("pulse_high", "pulse_low"):
            if key not in harness:
                problem(f"{corner}: the model has no {KINDS[kind]} of {name} on {clock}")
                rows.append((kind, name, clock, value, None, None))
                continue
            rows.append((kind, name, clock, value, harness[key], harness[key] - value))
        elif kind == "register_setup":
            period = flat.get(("period", "-", clock))
            model_period = tables.get(clock, {}).get("period")
            if period is None or model_period is None:
                problem(f"{corner}: no minimum period of {clock} in {'the model' if period else flat_path}")
                continue
            rows.append(("period", "-", clock, period - value, model_period, period - value - model_period))
        elif kind.startswith("tree_"):
            edge = kind[-4:]
            pin = harness.get((f"clock_pin_{edge}", clock, clock))
            tree = tables.get(clock, {}).get((f"{kind[5:8]}_clock_tree_path", f"cell_{edge}"))
            if pin is None or tree is None:
                problem(f"{corner}: no {kind[5:8]} clock tree path of {clock} ({edge}) in the model")
                continue
            early, late, slew = pin
            if kind.startswith("tree_max"):
                model = late + interpolate(*tree, slew)
                rows.append((kind, "-", clock, value, model, value - model))
            else:
                model = early + interpolate(*tree, slew)
                rows.append((kind, "-", clock, value, model, model - value))
    for key in harness:
        if key[0].split("@")[0] in PORT_KINDS and key not in flat:
            print(f"note: {corner}: the model has a {KINDS[key[0]]} of {key[1]} on {key[2]} that flat timing has not")
    clocks = sorted(key[2] for key in flat if key[0] == "period")
    if not clocks:
        problem(f"{corner}: {flat_path} names no clock")
    for clock in clocks:
        for kind in ("register_setup", "tree_min_rise", "tree_max_rise", "tree_min_fall", "tree_max_fall",
                     "pulse_high", "pulse_low"):
            if (kind, clock, clock) not in flat:
                problem(f"{corner}: {flat_path} gives no {kind} of {clock}")
        for kind in ("clock_pin_rise", "clock_pin_fall", "pulse_high", "pulse_low"):
            if (kind, clock, clock) not in harness:
                problem(f"{corner}: {harness_path} gives no {kind} of {clock}")
        if flat.get(("mean_arrival", "-", clock)) != harness.get(("mean_arrival", "-", clock)):
            problem(f"{corner}: the harness was not timed with the flat mean arrival of {clock}")
    for suffix in ("",) + tuple(f"@{point}" for point in POINTS):
        kinds = {row[0] for row in rows}
        if f"input_setup{suffix}" not in kinds or f"output_max{suffix}" not in kinds:
            problem(f"{corner}: no port figures{' at ' + suffix[1:] if suffix else ''}")
    return rows


def compare(paths, figure_dir):
    failures = []
    summary = []
    for (corner, _, _), model_path in zip(CORNERS, paths):
        rows = compare_corner(corner, model_path, f"{figure_dir}/{corner}_flat.txt",
                              f"{figure_dir}/{corner}_model.txt")
        if rows is None:
            continue
        print(f"\n{corner} corner: {model_path} against flat timing (ns, gain: how much better the model is)")
        print(f"  {'check':25s} {'port':18s} {'clock':9s} {'flat':>9s} {'model':>9s} {'gain':>8s}")
        order = list(KINDS)
        for kind, name, clock, flat_value, model_value, better in sorted(
                rows, key=lambda row: (order.index(row[0]), row[2], row[1])):
            if better is None:
                print(f"  {KINDS[kind]:25s} {name:18s} {clock:9s} {flat_value:9.4f} {'none':>9s} {'':>8s}  FAIL")
                continue
            mark = ""
            if better > TOLERANCE:
                mark = "  FAIL"
                failures.append((better, corner, kind, name, clock))
                print(f"FAIL  {corner} {kind} {name} {clock}: model better than flat by {better:+.4f} ns")
            print(f"  {KINDS[kind]:25s} {name:18s} {clock:9s} {flat_value:9.4f} {model_value:9.4f} "
                  f"{better:+8.4f}{mark}")
        for kind in KINDS:
            gains = [row[5] for row in rows if row[0] == kind and row[5] is not None]
            if gains:
                summary.append((corner, kind, len(gains), max(gains), min(gains)))

    print(f"\n{'corner':8s} {'check':25s} {'figures':>7s} {'greatest gain':>14s} {'greatest loss':>14s}")
    for corner, kind, count, best, worst in summary:
        print(f"{corner:8s} {KINDS[kind]:25s} {count:7d} {best:+14.4f} {-worst:+14.4f}")
    if problems or failures:
        text = f"{len(failures)} figures better than flat timing by more than {TOLERANCE * 1000:.0f} ps"
        if failures:
            gain, *worst = max(failures)
            text += f", worst {' '.join(worst)} by {gain:+.4f} ns"
        if problems:
            text += f", {len(problems)} problem(s): {problems[0]}"
        print(f"MODEL CHECK FAIL: {text}")
        return 1
    count = sum(item[2] for item in summary)
    print(f"MODEL CHECK PASS: {count} figures at three corners, none better than flat timing by more than "
          f"{TOLERANCE * 1000:.0f} ps")
    return 0


def main():
    if len(sys.argv) == 4:
        return corner_order(sys.argv[1:])
    if len(sys.argv) == 6 and sys.argv[1] == "compare":
        return compare(sys.argv[2:5], sys.argv[5])
    print("usage: check_models.py SLOW.lib TYPICAL.lib FAST.lib\n"
          "       check_models.py compare SLOW.lib TYPICAL.lib FAST.lib FIGURE_DIR")
    return 2


if __name__ == "__main__":
    sys.exit(main())
