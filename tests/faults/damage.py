#!/usr/bin/env python3
# ============================================================================
# damage.py : plants one fault in a built netlist, DEF, SPEF or model
# ============================================================================

import argparse
import pathlib
import re
import sys


def stop(text):
    sys.exit(f"damage.py: {text}")


def read(path):
    return pathlib.Path(path).read_text()


def write(path, text):
    pathlib.Path(path).write_text(text)


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        stop(f"{what} found {count} times, not once")
    return result


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def orient(args):
    text = read(args.file)
    name = re.escape(def_name(args.instance))
    text = replace_once(
        text,
        rf"^(\s*- {name} \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\S+)",
        rf"\g<1>{args.orient}",
        f"component {args.instance}")
    write(args.file, text)


# The rule is dropped from the net statement only, so the wires stay where
# the router put them and are read at the default width.
def drop_rule(args):
    text = read(args.file)
    section = text.find("\nNETS ")
    if section < 0:
        stop(f"{args.file} has no NETS section")
    match = re.compile(rf"^\s*- {re.escape(def_name(args.net))} ", re.MULTILINE).search(text, section)
    if match is None:
        stop(f"net {args.net} not found")
    end = text.find(";", match.end())
    statement, count = re.subn(r" \+ NONDEFAULTRULE \S+", "", text[match.start():end])
    if count != 1:
        stop(f"net {args.net} carries {count} rules, not one")
    write(args.file, text[:match.start()] + statement + text[end:])


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def spef_index(text, name):
    block = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.MULTILINE | re.DOTALL)
    if block is None:
        return name
    for line in block.group(1).splitlines():
        index, mapped = line.split(maxsplit=1)
        if mapped.replace("\\", "") == name:
            return index
    stop(f"{name} is not in the name map")


# Every resistor that ends on the pin is multiplied, as a bad via in front
# of the pin would do.
def pin_resistance(args):
    text = read(args.file)
    node = f"{spef_index(text, args.instance)}:{args.pin}"
    lines = text.split("\n")
    section = None
    scaled = 0
    for number, line in enumerate(lines):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section == "*RES" and len(fields) == 4 and node in fields[1:3]:
            fields[3] = f"{float(fields[3]) * args.factor:g}"
            lines[number] = " ".join(fields)
            scaled += 1
    if scaled == 0:
        stop(f"no resistor ends on {args.instance}/{args.pin}")
    write(args.file, "\n".join(lines))


def net_capacitance(args):
    text = read(args.file)
    index = spef_index(text, args.net)
    lines = text.split("\n")
    start = next((number for number, line in enumerate(lines)
                  if line.startswith(f"*D_NET {index} ")), None)
    if start is None:
        stop(f"net {args.net} has no parasitics")
    end = lines.index("*END", start)
    cap = lines.index("*CAP", start, end)
    res = next((number for number in range(cap, end) if lines[number].startswith("*RES")), end)

    scaled = 0
    for number in range(cap + 1, res):
        fields = lines[number].split()
        if len(fields) == 3:
            fields[2] = f"{float(fields[2]) * args.factor:g}"
            lines[number] = " ".join(fields)
            scaled += 1
    if scaled == 0:
        stop(f"net {args.net} has no capacitance to ground")
    header = lines[start].split()
    lines[start] = f"*D_NET {index} {float(header[2]) * args.factor:g}"
    write(args.file, "\n".join(lines))


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

def swap(args):
    text = read(args.file)
    for item in (args.first, args.second):
        if text.count(item) != 1:
            stop(f"'{item}' found {text.count(item)} times, not once")
    marker = "\0"
    text = text.replace(args.first, marker).replace(args.second, args.first).replace(marker, args.second)
    write(args.file, text)


# A register is named as in the RTL, and synthesis appends its kind after
# a dollar sign (stk_valid$_SDFF_PP0_), so that suffix is matched too.
def tie_pin(args):
    text = read(args.file)
    name = re.escape(args.instance)
    matches = list(re.finditer(rf"^\s*\S+\s+\\?{name}(?:\$[^\s(]*)?\s*\(", text, re.MULTILINE))
    if len(matches) != 1:
        stop(f"instance {args.instance} found {len(matches)} times, not once")
    start = matches[0].start()
    end = text.find(";", start)
    statement = replace_once(text[start:end], rf"\.{args.pin}\s*\([^()]*\)",
                             f".{args.pin}(1'b{args.value})", f"pin {args.pin} of {args.instance}")
    write(args.file, text[:start] + statement + text[end:])


# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

def pin_line(lines, pin):
    start = next((number for number, line in enumerate(lines)
                  if re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', line)), None)
    if start is None:
        stop(f"pin {pin} not found")
    return start


# Every constraint table of the pin's checks of one type is moved by the
# amount, as a writer that lost part of a path would do.
def check_margin(args):
    lines = read(args.file).split("\n")
    start = pin_line(lines, args.pin)
    depth = 0
    in_check = False
    moved = 0
    for number in range(start, len(lines)):
        line = lines[number]
        if re.match(r"\s*timing\s*\(\s*\)", line):
            in_check = False
        if re.match(rf"\s*timing_type\s*:\s*{args.type}\s*;", line):
            in_check = True
        if in_check and (re.match(r'\s*values\s*\(', line) or re.match(r'\s*"', line)):
            lines[number] = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                                   lambda match: f"{float(match.group()) + args.amount:.5f}", line)
            moved += 1
        depth += line.count("{") - line.count("}")
        if depth == 0 and number > start:
            break
    if moved == 0:
        stop(f"pin {args.pin} has no {args.type} check")
    write(args.file, "\n".join(lines))


# Every capacitance of the pin, ranges included, is moved by the amount, as
# a writer that lost part of the pin's net would do.
def pin_capacitance(args):
    lines = read(args.file).split("\n")
    start = pin_line(lines, args.pin)
    moved = 0
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if re.match(r"\s*timing\s*\(\s*\)", line) or re.match(r"\s*pin\s*\(", line):
            break
        if re.match(r"\s*(rise_|fall_)?capacitance(_range)?\s*[:(]", line):
            lines[number] = re.sub(r"\d+\.\d+(?:[eE][-+]?\d+)?",
                                   lambda match: f"{float(match.group()) + args.amount:.6f}", line)
            moved += 1
    if moved == 0:
        stop(f"pin {args.pin} has no capacitance")
    write(args.file, "\n".join(lines))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Plants one fault in a built file, in place.")
commands = parser.add_subparsers(required=True)

command = commands.add_parser("orient", help="turn a placed component")
command.add_argument("file")
command.add_argument("instance")
command.add_argument("orient")
command.set_defaults(run=orient)

command = commands.add_parser("drop-rule", help="route a net without its non-default rule")
command.add_argument("file")
command.add_argument("net")
command.set_defaults(run=drop_rule)

command = commands.add_parser("pin-resistance", help="multiply the resistance in front of a pin")
command.add_argument("file")
command.add_argument("instance")
command.add_argument("pin")
command.add_argument("factor", type=float)
command.set_defaults(run=pin_resistance)

command = commands.add_parser("net-capacitance", help="multiply a net's capacitance to ground")
command.add_argument("file")
command.add_argument("net")
command.add_argument("factor", type=float)
command.set_defaults(run=net_capacitance)

command = commands.add_parser("swap", help="exchange two connections, each found once")
command.add_argument("file")
command.add_argument("first")
command.add_argument("second")
command.set_defaults(run=swap)

command = commands.add_parser("tie-pin", help="tie an instance pin to a constant")
command.add_argument("file")
command.add_argument("instance")
command.add_argument("pin")
command.add_argument("value", choices=["0", "1"])
command.set_defaults(run=tie_pin)

command = commands.add_parser("check-margin", help="move a pin's timing checks of one type in a Liberty model")
command.add_argument("file")
command.add_argument("pin")
command.add_argument("type")
command.add_argument("amount", type=float)
command.set_defaults(run=check_margin)

command = commands.add_parser("pin-capacitance", help="move a pin's capacitance in a Liberty model")
command.add_argument("file")
command.add_argument("pin")
command.add_argument("amount", type=float)
command.set_defaults(run=pin_capacitance)

args = parser.parse_args()
args.run(args)
print(f"damage.py: {' '.join(sys.argv[1:])}")
