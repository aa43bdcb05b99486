#!/usr/bin/env python3
# ======================================================================
# swapped_gate.py  Turns the first AND2 of a netlist into an OR2
# ======================================================================

import re
import sys

GATE = re.compile(r"^(\s*)AND2(x\d+)_(ASAP7_75t_\w+)(\s+)(\S+)", re.M)

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

gate = GATE.search(text)
if not gate:
    sys.exit("swapped_gate: no AND2 cell in " + source)
indent, drive, suffix, space, name = gate.groups()
text = text[:gate.start()] + f"{indent}OR2{drive}_{suffix}{space}{name}" + text[gate.end():]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"swapped_gate: {name} is now OR2{drive}_{suffix}")
