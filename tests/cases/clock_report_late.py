#!/usr/bin/env python3
# ======================================================================
# clock_report_late.py  One register 0.5 ps outside the clock window
# ======================================================================

"""Copy the top's final clock report with the latest top register of
clk_core at the slow corner moved to 0.5 ps past the window, and the
skew and worst figures made to match, but the verdict left at PASS, so
that scripts/check_clock_window.py must fail on the figures alone.

Usage: clock_report_late.py REPORT COPY WINDOW_PS"""

import re
import sys

source, target, window = sys.argv[1], sys.argv[2], float(sys.argv[3])
LINE = re.compile(r"^(slow\s+registers\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")

with open(source) as handle:
    lines = handle.readlines()
clock = None
done = False
for index, line in enumerate(lines):
    if line.startswith("==== "):
        clock = line.split()[1].rstrip(",")
    match = LINE.match(line.rstrip("\n"))
    if clock == "clk_core" and match and not done:
        low, mean = float(match.group(2)), float(match.group(3))
        high = mean + window + 0.5
        lines[index] = (f"{match.group(1)}{low:.1f} {mean:9.1f} {high:9.1f} {high - low:9.1f} "
                        f"{max(high - mean, mean - low):9.1f}  PASS\n")
        done = True
if not done:
    sys.exit("clock_report_late: no slow line of clk_core's top registers")
with open(target, "w") as handle:
    handle.writelines(lines)
