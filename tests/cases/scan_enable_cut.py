#!/usr/bin/env python3
# ======================================================================
# scan_enable_cut.py  Ties one scan flop's SE low, mid-netlist
# ======================================================================

# The flop then captures its D input during shift, which breaks its
# chain while leaving the chain's wiring as stitched.

import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

flops = list(FLOP.finditer(text))
if not flops:
    sys.exit("scan_enable_cut: no scan flop in " + source)
flop = flops[len(flops) // 2]
pins, count = re.subn(r"\.SE\s*\(\s*[^)]*?\s*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit("scan_enable_cut: no SE pin on " + flop.group(1))
text = text[:flop.start(2)] + pins + text[flop.end(2):]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"scan_enable_cut: {flop.group(1)} has SE tied low")
