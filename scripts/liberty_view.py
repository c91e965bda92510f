# ============================================================================
# liberty_view.py : derates, margin, reset checks and header of timing models
# ============================================================================

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
TABLE = re.compile(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);\s*\}", re.S)


def stop(text):
    print(f"LIBERTY VIEW FAIL: {text}")
    sys.exit(1)


def numbers(text):
    return [float(item) for item in NUMBER.findall(text)]


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read_notes(path):
    """Derates and latency-free inputs noted by the model's session."""
    derates = {}
    free = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "derate" and len(fields) == 4:
                derates[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "latency_free" and len(fields) == 2:
                free.add(fields[1])
            else:
                stop(f"unparsed line in {path}: {line.strip()}")
    for side in ("early", "late"):
        for kind in ("cell_delay", "net_delay"):
            if (side, kind) not in derates:
                stop(f"{path} gives no {side} {kind} derate")
    return derates, free


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    stop(f"group from line {start + 1} is not closed")


def templates(lines):
    """{name: first index} of the table templates."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"\s*lu_table_template\s*\((\w+)\)", line)
        if match:
            block = "".join(lines[index:group_end(lines, index) + 1])
            first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", block)
            found[match.group(1)] = numbers(first.group(1)) if first else []
    return found


def timing_groups(lines):
    """(pin, first line, last line, text) of every timing group."""
    pin = None
    index = 0
    while index < len(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', lines[index])
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            end = group_end(lines, index)
            yield pin, index, end, "".join(lines[index:end + 1])
            index = end + 1
            continue
        index += 1


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    return match.group(1).strip() if match else ""


def interpolate(axis, table, value):
    if len(axis) != len(table) or not axis:
        stop("a clock tree table does not match its template")
    if value <= axis[0]:
        return table[0]
    for index in range(1, len(axis)):
        if value <= axis[index]:
            share = (value - axis[index - 1]) / (axis[index] - axis[index - 1])
            return table[index - 1] + share * (table[index] - table[index - 1])
    return table[-1]


def rewrite(text, change):
    """Each table's values passed through change(kind, template, rows)."""
    def replace(match):
        kind, template, body = match.groups()
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', body)]
        rows = change(kind, template, rows)
        if rows is None:
            return match.group(0)
        body = ",\\\n ".join('"' + ",".join(number_text(value) for value in row) + '"' for row in rows)
        return f"{kind}({template}) {{\n values({body});\n        }}"
    return TABLE.sub(replace, text)


def finish(corner, margin, notes, source, target, mode="func", hold_margin=None):
    derates, free = read_notes(notes)
    with open(source) as handle:
        lines = handle.readlines()
    axes = templates(lines)

    # Net delays take their own derate in timing, so the arcs take the
    # larger late and the smaller early factor of cells and nets, which is
    # never optimistic.
    late = max(derates[("late", "cell_delay")], derates[("late", "net_delay")])
    early = min(derates[("early", "cell_delay")], derates[("early", "net_delay")])

    # The margin covers what the tables lose against flat timing: every
    # delay and check moves by it to the pessimistic side, a minimum arc or
    # clock tree path down and everything else up.
    groups = list(timing_groups(lines))
    trees = {}
    replaced = {}
    counts = {"arcs": 0, "trees": 0, "checks": 0, "resets": 0}
    for pin, first, last, text in groups:
        kind = attribute(text, "timing_type")
        if kind in ("rising_edge", "falling_edge", "combinational", "") or kind.endswith("clock_tree_path"):
            early_side = "sdf_cond" in text or kind == "min_clock_tree_path"
            factor, shift = (early, -margin) if early_side else (late, margin)
            text = rewrite(text, lambda table, template, rows: [[value * factor + shift for value in row]
                                                                for row in rows]
                           if table in ("cell_rise", "cell_fall") else None)
            counts["trees" if kind.endswith("clock_tree_path") else "arcs"] += 1
            if kind == "max_clock_tree_path":
                for table, template, body in TABLE.findall(text):
                    trees[(pin, table)] = (axes.get(template, []), numbers(body))
        elif kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
                      "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width",
                      "minimum_period"):
            shift = hold_margin if hold_margin is not None and kind.startswith(("hold", "removal")) else margin
            text = rewrite(text, lambda table, template, rows: [[value + shift for value in row] for row in rows]
                           if table.endswith("_constraint") else None)
            counts["checks"] += 1
        else:
            stop(f"timing group of type '{kind}' at pin {pin} has no rule")
        replaced[first] = (last, text)

    # The writer credits the capture clock's latency to every input check,
    # which a bound that ignores latency does not. Each setup or recovery
    # check of such an input is raised by the clock's latest tree path at
    # the same clock slew, which covers the latency of every register.
    for pin, first, last, text in groups:
        kind = attribute(text, "timing_type")
        if pin not in free or not kind.startswith(("setup", "recovery")):
            continue
        text = replaced[first][1]
        clock = attribute(text, "related_pin")

        def raise_check(table, template, rows, clock=clock):
            if not table.endswith("_constraint"):
                return None
            tree = trees.get((clock, "cell_rise" if table.startswith("rise") else "cell_fall"))
            if tree is None:
                stop(f"clock {clock} has no latest tree path for the check of {pin}")
            slews = axes.get(template, [])
            if len(slews) != len(rows):
                stop(f"the check of {pin} on {clock} does not match its template {template}")
            return [[value + interpolate(*tree, slew) - margin for value in row] for slew, row in zip(slews, rows)]

        replaced[first] = (last, rewrite(text, raise_check))
        counts["resets"] += 1

    if counts["arcs"] == 0 or counts["trees"] == 0:
        stop(f"{source} holds {counts['arcs']} output arcs and {counts['trees']} clock tree paths")
    missing = free - {pin for pin, first, last, text in groups}
    if missing:
        stop(f"no check of {', '.join(sorted(missing))} in {source}")

    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, text = replaced[index]
            output.append(text)
            index = last + 1
            continue
        output.append(lines[index])
        index += 1
    text = "".join(output)
    start = text.find("library")
    if start < 0:
        stop(f"{source} holds no library")
    with open(target, "w") as out:
        where = f"{corner} corner" if mode == "func" else f"{corner} corner, {mode} mode"
        margins = f"a margin of {margin * 1000:g} ps"
        if hold_margin is not None:
            margins += f", hold and removal checks {hold_margin * 1000:g} ps"
        out.write(f"/* Generated by make views (scripts/view_timing.tcl, scripts/liberty_view.py) from the routed "
                  f"database, {where}. Delays carry derates {late:g} late and {early:g} early, and "
                  f"every figure {margins}. Do not edit. */\n")
        out.write(text[start:])
    print(f"LIBERTY VIEW PASS: {counts['arcs']} arcs and {counts['trees']} clock tree paths derated, "
          f"{counts['checks']} checks moved by the margin, {counts['resets']} checks of latency-free inputs "
          f"raised, {target}")


if __name__ == "__main__":
    if len(sys.argv) not in (6, 7, 8):
        print("usage: liberty_view.py CORNER MARGIN_NS NOTES RAW.lib OUT.lib [MODE [HOLD_MARGIN_NS]]")
        sys.exit(2)
    finish(sys.argv[1], float(sys.argv[2]), *sys.argv[3:7], *[float(value) for value in sys.argv[7:]])
