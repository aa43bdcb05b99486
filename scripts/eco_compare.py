#!/usr/bin/env python3
# ======================================================================
# eco_compare.py  Frozen floorplan of an ECO against its start
# ======================================================================

"""Compare the outline, rows, macros, taps, pins and grid of two database
dumps (flow/eco_dump.tcl). Every line of each kind must appear in both,
as often in one as in the other; the script prints the counts and fails
on the first kinds that differ."""

import argparse
import collections
import sys

KINDS = ("die", "core", "row", "macro", "tap", "pin", "wire", "via")


def read_dump(path):
    items = {kind: collections.Counter() for kind in KINDS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            kind = line.split()[0]
            if kind not in items:
                sys.exit(f"{path}:{number}: unknown line '{line[:60]}'")
            items[kind][line] += 1
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="dump of the start database")
    parser.add_argument("eco", help="dump of the ECO database")
    args = parser.parse_args()

    start = read_dump(args.start)
    eco = read_dump(args.eco)
    failed = False
    for kind in KINDS:
        count = sum(start[kind].values())
        missing = start[kind] - eco[kind]
        added = eco[kind] - start[kind]
        if count == 0:
            print(f"FROZEN FAIL {kind}: none in the start database")
            failed = True
        elif missing or added:
            print(f"FROZEN FAIL {kind}: {sum(missing.values())} of {count} changed or gone, "
                  f"{sum(added.values())} new")
            for line in list(missing)[:3]:
                print(f"  start only: {line}")
            for line in list(added)[:3]:
                print(f"  eco only:   {line}")
            failed = True
        else:
            print(f"frozen {kind}: {count} equal")
    print("FROZEN FAIL" if failed else "FROZEN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
