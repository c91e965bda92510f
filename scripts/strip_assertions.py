#!/usr/bin/env python3
# ============================================================================
# strip_assertions.py : copy of an RTL file without its labelled assertions
# ============================================================================
"""Write a copy of a SystemVerilog file without its labelled concurrent
assertions (``label : assert property (...);``), for a proof tool that does
not read their form.

Usage: strip_assertions.py SOURCE COPY COUNT

COUNT is the number of assertions that the file must hold. Any other number
ends the run with exit code 1, so that a changed file is not proved with an
assertion left in or one too many taken out.
"""

import re
import sys

ASSERTION = re.compile(r"\n[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property\b[^;]*;")


def main():
    if len(sys.argv) != 4:
        print("STRIP FAIL: usage: strip_assertions.py SOURCE COPY COUNT")
        sys.exit(1)
    source, copy, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        text = handle.read()
    stripped, found = ASSERTION.subn("", text)
    if found != count:
        print(f"STRIP FAIL: {source} holds {found} labelled assertions, not {count}")
        sys.exit(1)
    if re.search(r"\bassert\b", re.sub(r"//[^\n]*", "", stripped)):
        print(f"STRIP FAIL: {source} holds an assertion of another form")
        sys.exit(1)
    with open(copy, "w") as handle:
        handle.write(stripped)
    print(f"STRIP PASS: {count} assertions taken out of {source}")


if __name__ == "__main__":
    main()
