#!/usr/bin/env python3
# ======================================================================
# stil_line_unparsed.py  Adds a statement that STIL does not have
# ======================================================================

import sys

source, target = sys.argv[1:3]
done = False
with open(source) as stil, open(target, "w") as spoiled:
    for line in stil:
        spoiled.write(line)
        if not done and line.startswith("Procedures {"):
            spoiled.write("  Pulse \"clk_core\" 3;\n")
            done = True
if not done:
    sys.exit("stil_line_unparsed: no Procedures block")
print("stil_line_unparsed: a Pulse statement stands in the Procedures block")
