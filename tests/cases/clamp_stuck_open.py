#!/usr/bin/env python3
# ======================================================================
# clamp_stuck_open.py  Holds the CLAMP bit of partition 0 at 0
# ======================================================================

# The clamp flop of partition 0 takes a constant 0, so that partition's
# outputs, inv_done among them, reach the top unclamped.

import re
import sys

FLOP = re.compile(r"^[ \t]*(?:SDFH|DFFHQN)\w*[ \t]+(\\u_regs\.clamp\[0\]\S*)\s*\((.*?)\);", re.M | re.S)

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

flop = FLOP.search(text)
if not flop:
    sys.exit("clamp_stuck_open: no flop u_regs.clamp[0] in " + source)
pins, count = re.subn(r"\.D\s*\(\s*[^)]*?\s*\)", ".D(1'b0)", flop.group(2))
if count != 1:
    sys.exit("clamp_stuck_open: no D pin on " + flop.group(1))
text = text[:flop.start(2)] + pins + text[flop.end(2):]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"clamp_stuck_open: {flop.group(1)} holds 0")
