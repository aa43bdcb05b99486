#!/usr/bin/env python3
# ======================================================================
# handoff_spares.py  Spare list read back against the netlist
# ======================================================================

"""Every row of a handed-off spare list must name an instance of the
netlist with its cell, and every spare instance of the netlist must
have a row. Names match with their escapes taken off."""

import argparse
import csv
import re
import sys

COLUMNS = ["instance", "cell", "x_um", "y_um", "cluster", "clock_leaf"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def fail(message):
    sys.exit(f"handoff_spares: FAIL {message}")


def netlist_cells(path, module):
    """Cell of each instance of one module."""
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == module
            elif words[:1] == ["endmodule"]:
                inside = False
            elif inside:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                    cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"{path}: no instances of module {module}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Reads a spare list back against its level's netlist.")
    parser.add_argument("spares", help="spare list (CSV)")
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("--module", required=True)
    args = parser.parse_args()

    with open(args.spares, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != COLUMNS:
        fail(f"{args.spares}: header is not {','.join(COLUMNS)}")
    cells = netlist_cells(args.netlist, args.module)

    listed = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            fail(f"{args.spares}:{number}: {len(row)} columns")
        name, cell = row[0], row[1]
        if name in listed:
            fail(f"{args.spares}:{number}: {name} listed twice")
        if cells.get(name) != cell:
            fail(f"{args.spares}:{number}: {name} is {cells.get(name, 'missing')} in the netlist, not {cell}")
        try:
            float(row[2]), float(row[3])
        except ValueError:
            fail(f"{args.spares}:{number}: location '{row[2]}, {row[3]}' is not a number")
        if cell.startswith("DFF") and not row[5]:
            fail(f"{args.spares}:{number}: spare flop {name} has no clock leaf")
        listed[name] = cell

    unlisted = sorted(name for name in cells if name.startswith("spare_") and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} spare instances of {args.netlist} are not listed, first {unlisted[0]}")
    if not listed:
        fail(f"{args.spares}: no spares")
    print(f"handoff_spares: PASS {len(listed)} spares of {args.module} match {args.netlist}")


if __name__ == "__main__":
    main()
