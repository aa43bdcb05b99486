#!/usr/bin/env python3
# ======================================================================
# floorplan.py  Outline and macro places from the synthesized netlist
# ======================================================================

import argparse
import json
import math
import sys

from settings import read_settings

OPPOSITE = {"west": "east", "east": "west"}


def snap(value, step):
    return round(value / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def orientation(pin_side, facing, mirrored):
    """Orientation that turns the master's pin edge to face the logic."""
    flipped = pin_side != facing
    if mirrored:
        return "R180" if flipped else "MX"
    return "MY" if flipped else "R0"


def columns(macros):
    """West and east columns, tag first: each tag row holds the tags of
    the two ways stored below it."""
    tags = [m for m in macros if m["role"] == "tag"]
    data = [m for m in macros if m["role"] == "data"]
    return [tags[:len(tags) // 2] + data[:len(data) // 2],
            tags[len(tags) // 2:] + data[len(data) // 2:]]


def outline(query, settings, macros):
    cell_area = (query["cell_area"] + query["scan_area"]) * settings["repair_growth"]
    macro_area = sum(m["width"] * m["height"] for m in macros)
    core_area = (cell_area + macro_area) / settings["utilization"]

    # Each side column holds one tag and two data SRAMs, stacked from the
    # outer edge, and needs a band of ordinary rows below it.
    gap = settings["macro_gap"]
    stack = max(sum(m["height"] for m in column) + gap * (len(column) - 1)
                for column in columns(macros))
    least_height = stack + 2 * settings["macro_halo"] + 14.0

    height = max(math.sqrt(core_area), least_height)
    height = snap_up(height, settings["height_step"])
    width = snap(core_area / height, settings["width_step"])
    return width, height, cell_area, macro_area


def place_macros(macros, settings, core):
    core_lx, core_ly, core_ux, core_uy = core
    mirrored = settings["outer_edge"] == "south"
    gap = settings["macro_gap"]
    placed = []

    # Tag and data SRAMs along the west and east edges, the tag nearest
    # the outer edge, pins toward the logic between the columns.
    for side, column in zip(("west", "east"), columns(macros)):
        edge_y = core_ly if mirrored else core_uy
        for macro in column:
            x = core_lx if side == "west" else core_ux - macro["width"]
            if mirrored:
                y = edge_y
                edge_y += macro["height"] + gap
            else:
                y = edge_y - macro["height"]
                edge_y = y - gap
            facing = OPPOSITE[side]
            placed.append(dict(macro, x=x, y=y, facing=facing,
                               orient=orientation(macro["pin_side"], facing, mirrored)))

    # Fill-queue register files back to back at the middle of the inner
    # edge, where the return bus enters, pins facing outwards to the logic
    # on either side.
    fill = [m for m in macros if m["role"] == "fill"]
    centre = snap((core_lx + core_ux) / 2, settings["site_width"])

    # Each file draws its current from the M4 rails across its middle, so
    # its centre stands between a VDD_CL and VSS strap pair of the M5
    # grid, and the files stand two strap periods apart. A file off its
    # pair raised the static IR drop above the limit.
    pitch = settings["strap_m5_pitch"]
    pair = settings["strap_m5_offset"] + (settings["strap_m5_width"] + settings["strap_m5_spacing"]) / 2
    step = 2 * pitch
    first = centre - (len(fill) - 1) * step / 2
    first = core_lx + pair + round((first - core_lx - pair) / pitch) * pitch
    for index, macro in enumerate(fill):
        facing = "west" if index < len(fill) / 2 else "east"
        x = snap(first + index * step - macro["width"] / 2, settings["site_width"])
        y = core_uy - macro["height"] if mirrored else core_ly
        placed.append(dict(macro, x=x, y=y, facing=facing,
                           orient=orientation(macro["pin_side"], facing, mirrored)))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("query", help="query.json of the synthesized netlist")
    parser.add_argument("settings", help="the level's settings.tcl")
    parser.add_argument("--plan", required=True, help="JSON plan to write")
    parser.add_argument("--tcl", required=True, help="floorplan commands to write")
    args = parser.parse_args()

    with open(args.query) as handle:
        query = json.load(handle)
    settings = read_settings(args.settings)

    roles = {settings["data_macro"]: "data", settings["tag_macro"]: "tag",
             settings["fill_macro"]: "fill"}
    macros = sorted(query["macros"], key=lambda m: m["name"])
    for macro in macros:
        if macro["master"] not in roles:
            print(f"{macro['name']}: no place is planned for {macro['master']}",
                  file=sys.stderr)
            return 1
        macro["role"] = roles[macro["master"]]

    width, height, cell_area, macro_area = outline(query, settings, macros)
    margin = settings["core_margin"]
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    placed = place_macros(macros, settings, core)

    plan = {
        "design": query["design"],
        "die": die,
        "core": core,
        "cell_area_estimate": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization_estimate": round((cell_area + macro_area) / (width * height), 3),
        "macros": placed,
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=2)

    with open(args.tcl, "w") as handle:
        handle.write("# Outline\n")
        handle.write("initialize_floorplan -site asap7sc7p5t"
                     f" -die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}"
                     f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}\n")
        handle.write("\n# Macros\n")
        for macro in placed:
            handle.write(f"place_macro -macro_name {{{macro['name']}}}"
                         f" -location {{{macro['x']:.3f} {macro['y']:.3f}}}"
                         f" -orientation {macro['orient']} -exact\n")
    print(f"core {width:.3f} x {height:.3f} um, cells {cell_area:.0f} um2,"
          f" macros {macro_area:.0f} um2, utilization {plan['utilization_estimate']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
