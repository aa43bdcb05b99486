#!/usr/bin/env python3
# ======================================================================
# spare_flop_gated.py  Moves a spare flop onto a gated clock net
# ======================================================================

"""Copy a final DEF with the clock pin of the first spare flop taken off
its leaf and put on the output net of a clock gate, so that
scripts/check_spares.py must fail on the flop's clock path."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flop = re.search(r"^\s*- (spare_\S+) DFF\S+", text, re.M)
if not flop:
    sys.exit(f"{source}: no spare flop")
term = f"( {flop.group(1)} CLK )"
if text.count(term) != 1:
    sys.exit(f"{source}: {term} appears {text.count(term)} times")
text = text.replace(" " + term, "", 1)

# The first net that a clock gate's GCLK drives
gate = re.search(r"^\s*- (\S+)([^;]*?)\( (\S+) GCLK \)", text[text.index("\nNETS "):], re.M)
if not gate:
    sys.exit(f"{source}: no clock gate output")
offset = text.index("\nNETS ") + gate.start(2)
text = text[:offset] + " " + term + text[offset:]

with open(target, "w") as handle:
    handle.write(text)
print(f"{flop.group(1)} moved onto {gate.group(1)}, driven by {gate.group(3)}")
