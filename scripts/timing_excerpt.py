#!/usr/bin/env python3
# ============================================================================
# timing_excerpt.py : excerpt of sign-off's slacks at a set of endpoints
# ============================================================================
#
# Reads the slack rows of sign-off's timing report (timing/MODE/CORNER/
# sta.tsv under a sign-off output folder) at every corner of one mode, keeps
# the rows whose endpoint pin matches a pattern, and writes them as a short
# table for the run records. It fails when a corner has no report, when a
# slack row cannot be read, or when a corner does not give each of the
# expected number of endpoints one setup and one hold slack.
#
# usage: timing_excerpt.py SIGNOFF_DIR MODE PATTERN COUNT OUTPUT RUN
#
# RUN names the sign-off run in the excerpt's heading and must not be empty.

import os
import re
import sys


class ExcerptError(Exception):
    pass


def read_corner(path, pattern):
    """Slack rows of one corner whose endpoint matches, as (check, end, start, slack)."""
    rows = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ExcerptError(f"{path}:{number}: slack row with {len(fields)} fields")
            _, side, check, _, slack, end, start = fields
            if side not in ("max", "min"):
                raise ExcerptError(f"{path}:{number}: unknown side {side}")
            if not pattern.fullmatch(end):
                continue
            try:
                value = float(slack)
            except ValueError:
                raise ExcerptError(f"{path}:{number}: slack {slack!r} is not a number")
            rows.append((side, check, end, start, value))
    return rows


def main(argv):
    if len(argv) != 7 or not argv[6].strip():
        raise ExcerptError("usage: timing_excerpt.py SIGNOFF_DIR MODE PATTERN COUNT OUTPUT RUN")
    signoff_dir, mode, pattern_text, count_text, output, run = argv[1:]
    pattern = re.compile(pattern_text)
    count = int(count_text)
    mode_dir = os.path.join(signoff_dir, "timing", mode)
    if not os.path.isdir(mode_dir):
        raise ExcerptError(f"no timing report of mode {mode} in {signoff_dir}")
    corners = sorted(os.listdir(mode_dir))
    if not corners:
        raise ExcerptError(f"no corner in {mode_dir}")
    lines = []
    for corner in corners:
        path = os.path.join(mode_dir, corner, "sta.tsv")
        if not os.path.isfile(path):
            raise ExcerptError(f"no report {path}")
        rows = read_corner(path, pattern)
        for side in ("max", "min"):
            ends = sorted({row[2] for row in rows if row[0] == side})
            if len(ends) != count:
                raise ExcerptError(
                    f"{corner}: {len(ends)} {side} endpoints match {pattern_text}, expected {count}")
        for side, check, end, start, value in sorted(rows, key=lambda r: (r[0], r[4])):
            lines.append(f"{mode:<6} {corner:<17} {check:<18} {value:>9.3f}  {end:<32} {start}")
    with open(output, "w") as out:
        out.write(f"# Slacks (ns) at endpoints matching {pattern_text} in mode {mode},\n")
        out.write(f"# taken from sign-off's timing reports of {run} by scripts/timing_excerpt.py\n")
        out.write(f"# {'mode':<6} {'corner':<17} {'check':<18} {'slack':>9}  {'endpoint':<32} startpoint\n")
        for line in lines:
            out.write(line + "\n")
    print(f"EXCERPT PASS: {len(lines)} slacks at {len(corners)} corners written to {output}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (ExcerptError, OSError, re.error, ValueError) as error:
        print(f"EXCERPT FAIL: {error}")
        sys.exit(1)
