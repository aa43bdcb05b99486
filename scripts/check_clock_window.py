#!/usr/bin/env python3
# ======================================================================
# check_clock_window.py  The top's clock window, from its final clock report
# ======================================================================
"""Judge the top's final clock report against the clock window.

Clamper-DCU specification, section 5.1: every register on a port path
or a partition-boundary path sees its clock within the window around
the mean arrival. The top's final clock report (flow/dcu_top/
clock_report.tcl) lists, for each clock and corner, the spread of the
top's registers around their mean and each partition's arrival against
that mean. This script reads every line of it, recomputes each verdict
from the figures against the window, and exits 1 if any judged line is
outside it, if a printed verdict disagrees with its figures, if a line
cannot be read, or if a clock lacks either corner. Spare flops are on
no path until an ECO uses them, and are listed without a verdict.
"""

import argparse
import re
import sys

NUMBER = r"(-?[0-9]+\.[0-9])"
CLOCK = re.compile(r"^==== (\S+), ([0-9]+) top registers, ([0-9]+) spare flops$")
HEADER = re.compile(r"^corner\s+sinks\s+min_ps\s+mean_ps\s+max_ps\s+skew_ps\s+worst_ps\s+verdict$")
REGISTERS = re.compile(
    r"^(slow|fast)\s+registers\s+" + r"\s+".join([NUMBER] * 5) + r"\s+(PASS|FAIL)$")
NO_CLOCK = re.compile(r"^(slow|fast)\s+registers\s+no propagated clock$")
SPARES = re.compile(
    r"^(slow|fast)\s+spare flops\s+" + NUMBER + r"\s+" + NUMBER +
    r"\s+from mean\s+([-+]?[0-9]+\.[0-9]) to\s+([-+]?[0-9]+\.[0-9])\s+not judged$")
PARTITION = re.compile(
    r"^(slow|fast)\s+(\S+)\s+pin\s+" + NUMBER + r" \+ view\s+" + NUMBER + r" =\s+" + NUMBER +
    r"\s+from mean\s+([-+][0-9]+\.[0-9])\s+slew\s+" + NUMBER + r"\s+(PASS|FAIL)$")
LIMIT = re.compile(r"^limit: every top register, and every partition's registers, within "
                   r"([0-9.]+) ps of the$")
LIMIT_TAIL = "mean of the top registers of their clock, at each corner; spare flops are listed, not judged"

# Figures are printed to 0.1 ps, so a recomputed figure may differ by
# rounding.
ROUNDING = 0.11


def check(lines, window):
    """Return (misses, notes): misses fail the check, notes are printed."""
    misses = []
    notes = []
    clock = None
    corners = {}
    limit_seen = False
    tail_seen = False
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip("\n")
        where = f"line {number}"
        if not line.strip():
            continue
        match = CLOCK.match(line)
        if match:
            clock = match.group(1)
            if clock in corners:
                misses.append(f"{where}: clock {clock} listed twice")
            corners[clock] = set()
            continue
        if HEADER.match(line):
            if clock is None:
                misses.append(f"{where}: header before any clock")
            continue
        match = LIMIT.match(line)
        if match:
            limit_seen = True
            if abs(float(match.group(1)) - window) > 1e-6:
                misses.append(f"{where}: the report was written for {match.group(1)} ps, "
                              f"the window is {window} ps")
            continue
        if line == LIMIT_TAIL:
            tail_seen = True
            continue
        if clock is None:
            misses.append(f"{where}: line before any clock: {line}")
            continue
        match = REGISTERS.match(line)
        if match:
            corner = match.group(1)
            low, mean, high, skew, worst = (float(match.group(i)) for i in range(2, 7))
            verdict = match.group(7)
            corners[clock].add(corner)
            computed = max(high - mean, mean - low)
            if abs(computed - worst) > ROUNDING or abs((high - low) - skew) > ROUNDING:
                misses.append(f"{where}: {clock} {corner}: figures disagree "
                              f"(worst {worst}, from min and max {computed:.1f})")
            if computed > window + ROUNDING / 2 or worst > window:
                misses.append(f"{where}: {clock} {corner}: top registers reach {worst:.1f} ps "
                              f"from their mean ({low:.1f} to {high:.1f}, mean {mean:.1f}), "
                              f"window {window} ps")
            elif verdict != "PASS":
                misses.append(f"{where}: {clock} {corner}: verdict {verdict} with {worst:.1f} ps")
            else:
                notes.append(f"{clock} {corner}: top registers within {worst:.1f} ps of their mean")
            continue
        match = NO_CLOCK.match(line)
        if match:
            corners[clock].add(match.group(1))
            misses.append(f"{where}: {clock} {match.group(1)}: no propagated clock")
            continue
        match = SPARES.match(line)
        if match:
            notes.append(f"{clock} {match.group(1)}: spare flops {match.group(4)} to "
                         f"{match.group(5)} ps from the mean, not judged")
            continue
        match = PARTITION.match(line)
        if match:
            corner, name = match.group(1), match.group(2)
            pin, view, arrival, offset = (float(match.group(i)) for i in range(3, 7))
            verdict = match.group(8)
            if abs(pin + view - arrival) > ROUNDING:
                misses.append(f"{where}: {clock} {corner} {name}: pin and view do not add up")
            if abs(offset) > window:
                misses.append(f"{where}: {clock} {corner} {name}: {offset:+.1f} ps from the mean, "
                              f"window {window} ps")
            elif verdict != "PASS":
                misses.append(f"{where}: {clock} {corner} {name}: verdict {verdict} at {offset:+.1f} ps")
            continue
        misses.append(f"{where}: not understood: {line}")

    if not corners:
        misses.append("no clock in the report")
    for name, seen in corners.items():
        for corner in ("slow", "fast"):
            if corner not in seen:
                misses.append(f"{name}: no {corner} line for the top registers")
    if not (limit_seen and tail_seen):
        misses.append("the report has no limit lines, so it may be cut off")
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="the top's final_clock.rpt")
    parser.add_argument("--window", type=float, required=True, help="clock window in ps")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"clock window: FAIL, {error}")
        return 1
    misses, notes = check(lines, args.window)
    for note in notes:
        print(f"  {note}")
    for miss in misses:
        print(f"  MISS {miss}")
    print(f"clock window: {'FAIL' if misses else 'PASS'}, {args.report}, window {args.window} ps, "
          f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
