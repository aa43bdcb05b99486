#!/usr/bin/env python3
# ======================================================================
# handoff_spare_row_removed.py  Top spare list without one spare flop
# ======================================================================

# The spoiled copy of the top's spare list loses the row of its first
# spare flop, which the top netlist still holds. The MANIFEST row
# follows the spoiled file.

import hashlib
import os
import re
import sys

source, target = sys.argv[1:3]
name = "spares/dcu_top_spares.csv"
with open(os.path.join(source, name)) as handle:
    lines = handle.read().splitlines(keepends=True)
flops = [index for index, line in enumerate(lines) if ",DFF" in line]
if not flops:
    sys.exit(f"handoff_spare_row_removed: no spare flop in {name}")
removed = lines.pop(flops[0]).split(",")[0]
text = "".join(lines)

spoiled = os.path.join(target, name)
os.remove(spoiled)
with open(spoiled, "w") as handle:
    handle.write(text)

manifest = os.path.join(target, "MANIFEST")
with open(manifest) as handle:
    rows = handle.read().splitlines()
os.remove(manifest)
with open(manifest, "w") as handle:
    for row in rows:
        words = row.split()
        if len(words) > 3 and words[1] == name:
            data = text.encode()
            row = re.sub(r"^(\S+\s+\S+\s+)\d+(\s+)[0-9a-f]{64}",
                         lambda found: f"{found.group(1)}{len(data)}{found.group(2)}{hashlib.sha256(data).hexdigest()}",
                         row)
        handle.write(row + "\n")
print(f"handoff_spare_row_removed: {removed} removed from {name}")
