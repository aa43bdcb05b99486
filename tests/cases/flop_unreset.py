#!/usr/bin/env python3
# ======================================================================
# flop_unreset.py  Makes one netlist flop hold its start value
# ======================================================================

# The flop whose name holds the given text (xbar_rtn_ready by default)
# takes its own output back through an inverter, so reset never reaches
# it and it stays unknown.

import re
import sys

source, target = sys.argv[1:3]
name = sys.argv[3] if len(sys.argv) > 3 else "xbar_rtn_ready"
FLOP = re.compile(r"^[ \t]*(?:SDFH|DFFHQN)\w*[ \t]+(\S*" + re.escape(name) + r"\S*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)

with open(source) as netlist:
    text = netlist.read()

flop = FLOP.search(text)
if not flop:
    sys.exit(f"flop_unreset: no flop named *{name}* in {source}")
output = re.search(r"\.QN\s*\(\s*(.*?)\s*\)", flop.group(2), re.S)
pins, count = re.subn(r"\.D\s*\(\s*[^)]*?\s*\)", ".D(case_hold_d)", flop.group(2))
if not output or count != 1:
    sys.exit(f"flop_unreset: {flop.group(1)} has no D and QN pins")

hold = f" INVx1_ASAP7_75t_R case_hold (.A({output.group(1)}), .Y(case_hold_d));\n"
statement = flop.group(0).replace(flop.group(2), pins)
text = text[:flop.start()] + " wire case_hold_d;\n" + statement + hold + text[flop.end():]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"flop_unreset: {flop.group(1)} holds its start value")
