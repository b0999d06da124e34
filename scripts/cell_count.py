#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_count.py   Synthesized cells against the planned size
# ------------------------------------------------------------------
"""Count the cells of a synthesized netlist, macros aside, against the plan."""

import argparse
import re
import sys

PLANNED   = 110000
RANGE_PCT = 10.0

NAME      = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
STATEMENT = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\(", re.S)
KEYWORDS  = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def count_cells(path, macros):
    """Modules, cells and macros of a netlist, one statement at a time."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    cells = 0
    macro_count = 0
    modules = 0
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement)
        if re.match(r"\s*module\b", statement):
            modules += 1
            continue
        found = STATEMENT.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        if found.group(1) in macros:
            macro_count += 1
        else:
            cells += 1
    return modules, cells, macro_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro cell names")
    parser.add_argument("--expect-macros", type=int, required=True)
    parser.add_argument("--slots", required=True, help="WINDOW_SLOTS of the netlist")
    args = parser.parse_args()

    try:
        modules, cells, macro_count = count_cells(args.netlist, set(args.macros))
    except OSError as error:
        print("FAIL  " + str(error))
        print("cell count: FAIL")
        return 1

    # The netlist must be flat and hold every macro
    failures = []
    if modules != 1:
        failures.append("%d modules in the netlist, not one flat module" % modules)
    if macro_count != args.expect_macros:
        failures.append("%d macros, not %d" % (macro_count, args.expect_macros))
    if cells == 0:
        failures.append("no cells found")

    low = PLANNED * (1 - RANGE_PCT / 100)
    high = PLANNED * (1 + RANGE_PCT / 100)
    offset = 100.0 * (cells - PLANNED) / PLANNED
    print("cells       %7d  at WINDOW_SLOTS = %s, macros aside" % (cells, args.slots))
    print("macros      %7d" % macro_count)
    print("planned     %7d  pass from %d to %d" % (PLANNED, low, high))
    print("offset      %+6.1f%%" % offset)
    if not low <= cells <= high:
        failures.append("%d cells, %.1f%% from the planned %d" % (cells, offset, PLANNED))
    for failure in failures:
        print("FAIL  " + failure)
    print("cell count: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
