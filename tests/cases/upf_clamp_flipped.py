#!/usr/bin/env python3
# ======================================================================
# upf_clamp_flipped.py  Flips the inv_done clamp value of partition 3
# ======================================================================

# The spoiled copy clamps u_part3/inv_done to 0, while top_clamp ORs it
# to 1, so the UPF check must fail.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as upf:
    text = upf.read()

rule = re.search(r"set_isolation ISO_PART3_INV_DONE\b.*?-clamp_value (1)", text, re.S)
if not rule:
    sys.exit("upf_clamp_flipped: no clamp value 1 on ISO_PART3_INV_DONE in " + source)
text = text[:rule.start(1)] + "0" + text[rule.end(1):]

with open(target, "w") as upf:
    upf.write(text)
print("upf_clamp_flipped: ISO_PART3_INV_DONE clamps to 0")
