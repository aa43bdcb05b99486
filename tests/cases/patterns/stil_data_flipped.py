#!/usr/bin/env python3
# ======================================================================
# stil_data_flipped.py  Flips one expected scan-out bit in a STIL file
# ======================================================================

# The unload of the first pattern, which the second load_unload call
# carries, expects the opposite value at the first strobe of its first
# scan output.

import re
import sys

source, target = sys.argv[1:3]
calls = 0
done = False
with open(source) as stil, open(target, "w") as spoiled:
    for line in stil:
        if "Call \"load_unload\"" in line:
            calls += 1
        if calls == 2 and not done:
            match = re.match(r'(\s*"scan_out\[\d+\]"=)([LH])', line)
            if match:
                flipped = "L" if match.group(2) == "H" else "H"
                line = match.group(1) + flipped + line[match.end():]
                done = True
                print(f"stil_data_flipped: {match.group(1).strip()} first bit {match.group(2)} -> {flipped}")
        spoiled.write(line)
if not done:
    sys.exit("stil_data_flipped: no scan output data in the second load_unload call")
