#!/usr/bin/env python3
# ======================================================================
# vt_share.py  Cell count and threshold-voltage share of a netlist
# ======================================================================

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s+\\?\S+\s*\(", re.M)
MACRO = re.compile(r"^\s*(fakeram\w*|fakeregfile\w*|dcu_part)\s+\\?\S+\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "INV", "HB", "TIEHI", "TIELO")
SLVT_LIMIT = 35.0


def masters(text, is_def):
    if is_def:
        start = text.find("COMPONENTS")
        end = text.find("END COMPONENTS")
        return DEF_COMPONENT.findall(text[start:end])
    names = [f"{base}_ASAP7_75t_{vt}" for base, vt in CELL.findall(text)]
    return names + MACRO.findall(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 if SLVT exceeds 35 %% of the cells")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    found = masters(text, args.netlist.endswith(".def"))

    by_vt = Counter()
    macros = 0
    buffers = 0
    for name in found:
        match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", name)
        if not match:
            macros += 1
            continue
        base, vt = match.groups()
        if base.startswith(PHYSICAL):
            continue
        by_vt[vt] += 1
        if base.startswith(BUFFERS):
            buffers += 1

    cells = sum(by_vt.values())
    if cells == 0:
        print(f"{args.netlist}: no standard cells found", file=sys.stderr)
        return 1
    shares = {vt: 100.0 * by_vt[vt] / cells for vt in ("R", "L", "SL")}
    print(f"cells          {cells}")
    print(f"logic_cells    {cells - buffers}")
    print(f"macros         {macros}")
    print(f"rvt_pct        {shares['R']:.1f}")
    print(f"lvt_pct        {shares['L']:.1f}")
    print(f"slvt_pct       {shares['SL']:.1f}")

    if args.check and shares["SL"] > SLVT_LIMIT:
        print(f"SLVT share {shares['SL']:.1f} % is over {SLVT_LIMIT:.0f} %",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
