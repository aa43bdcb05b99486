#!/usr/bin/env python3
# ======================================================================
# handoff_gds.py  GDS read-back and list of black boxes
# ======================================================================

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def occurrences(layout, top):
    """Placements of every cell under top, arrays counted in full."""
    counts = Counter({top.cell_index(): 1})
    # A parent has more levels below it than any of its children.
    ranked = sorted(list(top.called_cells()) + [top.cell_index()],
                    key=lambda index: -layout.cell(index).hierarchy_levels())
    for index in ranked:
        for inst in layout.cell(index).each_inst():
            copies = inst.na * inst.nb if inst.is_regular_array() else 1
            counts[inst.cell_index] += counts[index] * copies
    return counts


def main():
    parser = argparse.ArgumentParser(description="Reads each GDS and lists its empty cells")
    parser.add_argument("--gds", nargs=2, action="append", required=True, metavar=("FILE", "TOP"),
                        help="a GDS and the name its single top cell must have")
    parser.add_argument("--block", nargs=2, metavar=("NAME", "COPIES"),
                        help="a hardened block that must hold layout and stand COPIES times in the last GDS")
    parser.add_argument("--allow-empty", default=r"fake(ram|regfile).*",
                        help="cells that may stay empty (SRAMs without layout in the PDK)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the empty cells, for their size")
    parser.add_argument("--out", help="text file listing the black boxes")
    args = parser.parse_args()

    problems = []
    boxes = {}
    sizes = lef_sizes(args.lef)
    for path, expected in args.gds:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"handoff_gds: {path} cannot be read: {error}")
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [expected]:
            problems.append(f"{path}: top cells {tops}, expected [{expected}]")
            continue
        top = layout.top_cell()
        if top.is_empty():
            problems.append(f"{path}: {expected} is empty")
            continue
        counts = occurrences(layout, top)
        empty = [cell for cell in layout.each_cell()
                 if cell.is_empty() and counts[cell.cell_index()]]
        for cell in empty:
            if not re.fullmatch(args.allow_empty, cell.name):
                problems.append(f"{path}: {cell.name} is empty and is no SRAM")
                continue
            boxes.setdefault(cell.name, {})[expected] = counts[cell.cell_index()]
        print(f"handoff_gds: {path} top {expected}, {layout.cells()} cells, "
              f"{len(empty)} empty: {' '.join(sorted(cell.name for cell in empty)) or 'none'}")
        if args.block and (path, expected) == tuple(args.gds[-1]):
            name, copies = args.block[0], int(args.block[1])
            block = layout.cell(name)
            if block is None or block.is_empty():
                problems.append(f"{path}: block {name} is missing or empty")
            elif counts[block.cell_index()] != copies:
                problems.append(f"{path}: {name} stands {counts[block.cell_index()]} times, expected {copies}")
            else:
                print(f"handoff_gds: {name} merged, {copies} placements, "
                      f"{len(list(block.each_inst()))} instances inside")

    if problems:
        for problem in problems:
            print(f"handoff_gds: FAIL {problem}")
        sys.exit(1)

    if args.out:
        levels = [top for _, top in args.gds]
        with open(args.out, "w") as handle:
            handle.write("Black boxes of the GDS\n\n")
            handle.write("These SRAM cells have no layout in the PDK, so they stand as empty\n"
                         "cells in both GDS files. The LEF of the same name gives each outline\n"
                         "and its pins, and the layout of each must be merged before tape-out.\n\n")
            handle.write(f"{'cell':<20} {'width um':>9} {'height um':>10} "
                         + " ".join(f"{level + ' copies':>16}" for level in levels) + "\n")
            for name in sorted(boxes):
                width, height = sizes.get(name, (float("nan"), float("nan")))
                handle.write(f"{name:<20} {width:>9.3f} {height:>10.3f} "
                             + " ".join(f"{boxes[name].get(level, 0):>16}" for level in levels) + "\n")
        print(f"handoff_gds: {len(boxes)} black boxes listed in {args.out}")


if __name__ == "__main__":
    main()
