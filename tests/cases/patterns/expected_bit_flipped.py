#!/usr/bin/env python3
# ======================================================================
# expected_bit_flipped.py  Flips one expected bit of a capture pattern
# ======================================================================

# The first capture pattern expects the opposite state in the first
# scan cell whose state it compares.

import json
import sys

source, target = sys.argv[1:3]
with open(source) as patterns, open(target, "w") as spoiled:
    header = patterns.readline()
    spoiled.write(header)
    cells = json.loads(header)["scan_cells"]
    flipped = None
    for line in patterns:
        pattern = json.loads(line)
        if flipped is None and pattern["group"] == "capture":
            unload = pattern["unload"]
            bit = next((index for index, value in enumerate(unload) if value != "X"), None)
            if bit is not None:
                pattern["unload"] = unload[:bit] + ("1" if unload[bit] == "0" else "0") + unload[bit + 1:]
                flipped = (pattern["id"], cells[bit]["inst"], unload[bit])
                line = json.dumps(pattern, separators=(",", ":")) + "\n"
        spoiled.write(line)

if flipped is None:
    sys.exit("expected_bit_flipped: no capture pattern compares a scan cell")
print(f"expected_bit_flipped: pattern {flipped[0]} expects {flipped[1]} at {1 - int(flipped[2])}")
