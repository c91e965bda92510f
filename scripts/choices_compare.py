#!/usr/bin/env python3
# ============================================================================
# choices_compare.py : operator choices of syntheses against a reference run
# ============================================================================
"""Compare the operator choices and estimates of syntheses with a reference.

Usage: choices_compare.py REF_DIR NAME=DIR [NAME=DIR ...]

Each DIR is a synthesis folder with choices.txt and estimate.txt, and a log
at DIR/../logs/synth.log. For each run the report gives the synthesis
note that counts the operators built as the reference file tells, the
lines of choices.txt that differ from the reference's (for an operator
its two keys, its first figure, read as a 32-bit float, and the number of
input bits that the line describes; other lines as text), whether the planned operators of the estimate
equal the reference's, and the latest estimated path.

A missing file, a line that does not parse or choices files of different
length end the run with exit code 1.
"""

import re
import struct
import sys


def fail(message):
    print(f"CHOICES COMPARE FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def parse_choices(path):
    """Lines of the choices file as (keys, first figure, input bits, text)."""
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        if " / " not in line:
            # A line of another kind, such as the cover that stood, is
            # compared as text.
            entries.append((number, (line,), 0.0, 0, line))
            continue
        groups = [group.split() for group in line.split(" / ")]
        if len(groups) < 4 or len(groups[0]) != 3 or len(groups[1]) != 3:
            fail(f"{path}:{number}: line does not parse")
        try:
            figure = struct.unpack(">f", bytes.fromhex(groups[1][0].rjust(8, "0")))[0]
            bits = 0
            for item in groups[2]:
                count = item.split("*")[1] if "*" in item else "1"
                bits += int(count, 16)
        except (ValueError, IndexError):
            fail(f"{path}:{number}: line does not parse")
        entries.append((number, tuple(groups[0][:2]), figure, bits, line))
    if not entries:
        fail(f"{path}: no choices")
    return entries


def operator_plan(path):
    """The estimate's section of operators built whole, as a list of lines."""
    text = read_text(path)
    marker = "Operators that were built whole"
    start = text.find(marker)
    if start < 0:
        fail(f"{path}: no section of operators")
    lines = text[start:].splitlines()[1:]
    return [line for line in lines if line.strip()]


def latest_path(path):
    match = re.search(r"^Path from (.*)$", read_text(path), re.MULTILINE)
    if not match:
        fail(f"{path}: no path")
    return match.group(1)


def follow_note(path):
    match = re.search(r"\[FLOW-063\] (.*)$", read_text(path), re.MULTILINE)
    return match.group(1) if match else "no note (the run was given no file)"


def main():
    if len(sys.argv) < 3:
        fail("usage: choices_compare.py REF_DIR NAME=DIR [NAME=DIR ...]")
    reference_dir = sys.argv[1]
    reference = parse_choices(f"{reference_dir}/choices.txt")
    reference_plan = operator_plan(f"{reference_dir}/estimate.txt")
    print(f"reference: {reference_dir}: {len(reference)} choice lines, "
          f"{len(reference_plan)} planned operators")
    print(f"  latest path: {latest_path(reference_dir + '/estimate.txt')}")
    for argument in sys.argv[2:]:
        if "=" not in argument:
            fail(f"{argument}: not NAME=DIR")
        name, run_dir = argument.split("=", 1)
        choices = parse_choices(f"{run_dir}/choices.txt")
        plan = operator_plan(f"{run_dir}/estimate.txt")
        if len(choices) != len(reference):
            fail(f"{name}: {len(choices)} choice lines against {len(reference)}")
        print(f"{name}: {follow_note(run_dir + '/../logs/synth.log')}")
        print(f"  planned operators equal to the reference's: {'yes' if plan == reference_plan else 'no'}")
        print(f"  latest path: {latest_path(run_dir + '/estimate.txt')}")
        changed = 0
        for old, new in zip(reference, choices):
            if old[4] == new[4]:
                continue
            changed += 1
            if len(old[1]) == 1 or len(new[1]) == 1:
                print(f"  line {old[0]}: '{old[4]}' -> '{new[4]}'")
                continue
            keys = "same keys" if old[1] == new[1] else "other keys"
            print(f"  line {old[0]}: {keys}, first figure {old[2]:.4f} -> {new[2]:.4f}, "
                  f"{new[3]} input bits")
        print(f"  lines that differ: {changed} of {len(reference)}")


if __name__ == "__main__":
    main()
