#!/usr/bin/env python3
# ======================================================================
# eco_strap_moved.py  Moves one grid strap of an ECO dump by a track
# ======================================================================

"""Shift the first M5 wire of a dump written by flow/eco_dump.tcl by
36 nm in x, in place, so that scripts/eco_compare.py must fail."""

import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.readlines()
for index, line in enumerate(lines):
    fields = line.split()
    if fields[0] == "wire" and fields[2] == "M5":
        x_min, y_min, x_max, y_max = map(int, fields[3:7])
        fields[3:7] = [str(x_min + 36), str(y_min), str(x_max + 36), str(y_max)]
        lines[index] = " ".join(fields) + "\n"
        break
else:
    sys.exit(f"{path}: no M5 wire to move")
with open(path, "w") as handle:
    handle.writelines(lines)
