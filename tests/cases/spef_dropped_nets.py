#!/usr/bin/env python3
# ======================================================================
# spef_dropped_nets.py  Drops every 50th net from a SPEF
# ======================================================================

# The spoiled copy leaves about 2 % of the partition's nets without
# parasitics, so the flat run's annotation count must fail.

import sys

source, target = sys.argv[1:3]
nets = 0
dropped = 0
skipping = False
with open(source) as spef, open(target, "w") as copy:
    for line in spef:
        if line.startswith("*D_NET"):
            nets += 1
            skipping = nets % 50 == 0
            dropped += skipping
        if not skipping:
            copy.write(line)
        if line.startswith("*END"):
            skipping = False
if not dropped:
    sys.exit("spef_dropped_nets: no *D_NET in " + source)
print(f"spef_dropped_nets: {dropped} of {nets} nets dropped")
