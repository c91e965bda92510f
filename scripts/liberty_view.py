# ============================================================================
# liberty_view.py : derates, merge and header of the timing models
# ============================================================================

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def scale(factor, source, target):
    """Copy of a Liberty file whose cell_rise and cell_fall values are scaled."""
    in_delay = False
    in_values = False
    depth = 0
    scaled = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if not in_delay and re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
                in_delay = True
                depth = 0
            if in_delay:
                if re.match(r"\s*values\s*\(", line):
                    in_values = True
                if in_values:
                    line = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                        lambda match: f"{float(match.group()) * factor:.6g}", quoted.group()), line)
                    scaled += 1
                    if ");" in line:
                        in_values = False
                depth += line.count("{") - line.count("}")
                if depth <= 0 and "}" in line:
                    in_delay = False
            out.write(line)
    if scaled == 0:
        print(f"LIBERTY VIEW FAIL: no delay table in {source}")
        sys.exit(1)


# Groups that the early session gives: minimum arcs (marked by an sdf_cond),
# the minimum clock tree path, and setup and recovery constraints, whose
# data path then takes the early derate. Hold and removal come from the late
# session, whose clock path takes the late derate. Both err by the
# difference of the derates on the path from the input to its register, on
# the optimistic side.
def early_group(lines):
    text = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    kind = kind.group(1) if kind else ""
    if kind in ("rising_edge", "falling_edge"):
        return "sdf_cond" in text
    return kind in ("min_clock_tree_path", "setup_rising", "setup_falling",
                    "recovery_rising", "recovery_falling")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    return len(lines) - 1


def timing_groups(lines):
    """{(pin, related pin, type, sdf_cond, ordinal): (first, last)} of a model."""
    groups = {}
    pin = None
    index = 0
    while index < len(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', lines[index])
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            end = group_end(lines, index)
            text = "".join(lines[index:end + 1])
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', text)
            kind = re.search(r"timing_type\s*:\s*(\w+)", text)
            key = (pin, related.group(1) if related else "", kind.group(1) if kind else "", "sdf_cond" in text)
            ordinal = sum(1 for other in groups if other[:4] == key)
            groups[key + (ordinal,)] = (index, end)
            index = end + 1
            continue
        index += 1
    return groups


def merge(early_path, late_path, target):
    with open(early_path) as handle:
        early = handle.readlines()
    with open(late_path) as handle:
        late = handle.readlines()

    # The early model's table templates come along under their own names.
    templates = []
    index = 0
    while index < len(early):
        if re.match(r"\s*lu_table_template\s*\(", early[index]):
            end = group_end(early, index)
            block = "".join(early[index:end + 1])
            templates.append(re.sub(r"lu_table_template\s*\((\w+)\)", r"lu_table_template(\1_early)", block))
            index = end + 1
            continue
        index += 1
    if not templates:
        print(f"LIBERTY VIEW FAIL: {early_path} has no table template")
        sys.exit(1)

    early_groups = timing_groups(early)
    late_groups = timing_groups(late)
    if set(early_groups) != set(late_groups):
        missing = sorted(set(late_groups) ^ set(early_groups), key=str)[:3]
        print(f"LIBERTY VIEW FAIL: the two models have other timing groups, first {missing}")
        sys.exit(1)
    replaced = {}
    for key, (first, last) in late_groups.items():
        if early_group(late[first:last + 1]):
            start, end = early_groups[key]
            block = "".join(early[start:end + 1])
            replaced[first] = (last, re.sub(r"\((template_\w+)\)", r"(\1_early)", block))

    output = []
    index = 0
    placed = False
    while index < len(late):
        if not placed and re.match(r"\s*(type|cell)\s*\(", late[index]):
            output.extend(templates)
            placed = True
        if index in replaced:
            last, block = replaced[index]
            output.append(block)
            index = last + 1
            continue
        output.append(late[index])
        index += 1
    with open(target, "w") as out:
        out.writelines(output)
    print(f"LIBERTY VIEW PASS: {len(replaced)} timing groups from the early model, {target}")


def scale_resistance(factor, source, target):
    """Copy of a SPEF file whose resistance unit is scaled, which scales every
    wire delay by the same factor."""
    done = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = re.match(r"\*R_UNIT\s+(\S+)\s+(\S+)", line)
            if match and not done:
                line = f"*R_UNIT {float(match.group(1)) * factor:.6g} {match.group(2)}\n"
                done = True
            out.write(line)
    if not done:
        print(f"LIBERTY VIEW FAIL: {source} has no resistance unit")
        sys.exit(1)


def header(corner, source, target):
    """The model with the writer's leading comment replaced by the project's."""
    with open(source) as handle:
        text = handle.read()
    start = text.find("library")
    if start < 0:
        print(f"LIBERTY VIEW FAIL: {source} holds no library")
        sys.exit(1)
    with open(target, "w") as out:
        out.write(f"/* Generated by make views from the routed database, {corner} corner. Do not edit. */\n")
        out.write(text[start:])


if __name__ == "__main__":
    commands = {"scale": scale, "resistance": scale_resistance, "merge": merge, "header": header}
    if len(sys.argv) != 5 or sys.argv[1] not in commands:
        print("usage: liberty_view.py scale|resistance FACTOR IN OUT, merge EARLY LATE OUT, header CORNER IN OUT")
        sys.exit(2)
    if sys.argv[1] in ("scale", "resistance"):
        commands[sys.argv[1]](float(sys.argv[2]), sys.argv[3], sys.argv[4])
    else:
        commands[sys.argv[1]](sys.argv[2], sys.argv[3], sys.argv[4])
