#!/usr/bin/env python3
# ======================================================================
# floorplan.py  Top outline, partition places and placement regions
# ======================================================================

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from settings import read_settings  # noqa: E402


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


def snap_near(value, step):
    return round(value / step) * step


def read_block_lef(path, master):
    """Size and signal pin centres of one block in an abstract LEF."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"MACRO {master}\n(.*?)\nEND {master}\n", text, re.S)
    if not body:
        raise SystemExit(f"{path}: no macro {master}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"PIN (\S+)\n(.*?)\n\s*END \1\n", body, re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", pin)
        lx, ly, ux, uy = map(float, rect.groups())
        pins[name] = ((lx + ux) / 2, (ly + uy) / 2)
    return width, height, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("query", help="query.json of the synthesized top")
    parser.add_argument("settings", help="the top's settings.tcl")
    parser.add_argument("lef", help="the partition's abstract LEF")
    parser.add_argument("--plan", required=True, help="JSON plan to write")
    parser.add_argument("--tcl", required=True, help="floorplan commands to write")
    parser.add_argument("--regions", required=True, help="region boxes to write, for reports")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.query) as handle:
        query = json.load(handle)
    master = settings["part_master"]
    width, height, pins = read_block_lef(args.lef, master)

    parts = sorted((m["name"] for m in query["macros"] if m["master"] == master),
                   key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    per_row = int(settings["row_parts"])
    if len(parts) != 2 * per_row:
        print(f"{len(parts)} instances of {master}, the floorplan holds {2 * per_row}",
              file=sys.stderr)
        return 1

    # ------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------

    # Channels and strips are whole rows and steps, never above the
    # planned width.
    site, row = settings["site_width"], settings["row_height"]
    step = settings["part_x_step"]
    margin = settings["core_margin"]
    channel_x = snap_down(settings["channel"], step)
    channel_y = snap_down(settings["channel"], row)
    strip_x = snap_down(settings["edge_strip"], step)
    strip_y = snap_down(settings["edge_strip"] - margin, row) + margin
    east = snap_near(settings["east_column"] - margin, site) + margin

    die_width = strip_x + per_row * width + (per_row - 1) * channel_x + east
    die_height = 2 * strip_y + 2 * height + channel_y
    die = (0.0, 0.0, die_width, die_height)
    core = (margin, margin, die_width - margin, die_height - margin)

    # ------------------------------------------------------------------
    # Partitions
    # ------------------------------------------------------------------

    # North row R0 with its outer edge up, south row mirrored about x so
    # that both rows turn their return-bus edge to the central channel.
    south_y = strip_y
    north_y = strip_y + height + channel_y
    placed = []
    for index, name in enumerate(parts):
        column = index % per_row
        north = index < per_row
        placed.append({
            "name": name,
            "column": column,
            "row": "north" if north else "south",
            "x": round(strip_x + column * (width + channel_x), 4),
            "y": round(north_y if north else south_y, 4),
            "width": width,
            "height": height,
            "orient": "R0" if north else settings["south_orient"],
        })

    # ------------------------------------------------------------------
    # Unit areas
    # ------------------------------------------------------------------

    # Each core's queue and outer clamps take the strip beside its
    # partition, reaching half a channel to either side. The return
    # stage of a column and the inner clamps take the central channel.
    east_x = strip_x + per_row * width + (per_row - 1) * channel_x
    regions = {}
    for part in placed:
        left = max(core[0], part["x"] - channel_x / 2)
        right = min(east_x, part["x"] + width + channel_x / 2)
        if part["row"] == "north":
            outer = (left, part["y"] + height, right, core[3])
        else:
            outer = (left, core[1], right, part["y"])
        regions[f"outer_{part['name']}"] = outer
        if part["row"] == "north":
            regions[f"column_{part['column']}"] = (left, south_y + height, right, north_y)
    regions["east"] = (east_x, core[1], core[2], core[3])
    regions["west"] = (core[0], core[1], strip_x, core[3])
    regions = {name: tuple(round(v, 4) for v in box) for name, box in regions.items()}

    plan = {
        "design": query["design"],
        "die": die,
        "core": core,
        "channel_x": channel_x,
        "channel_y": channel_y,
        "strip_x": strip_x,
        "strip_y": strip_y,
        "east_column": round(die_width - east_x, 4),
        "partition": {"master": master, "width": width, "height": height, "pins": pins},
        "partitions": placed,
        "regions": regions,
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=2)

    lines = ["# Outline",
             f"initialize_floorplan -site {settings['site_name']}"
             f" -die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}"
             f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
             "", "# Partitions"]
    for part in placed:
        lines.append(f"place_macro -macro_name {part['name']}"
                     f" -location {{{part['x']:.3f} {part['y']:.3f}}}"
                     f" -orientation {part['orient']} -exact")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = ["# Planned areas of the top's units", "set regions {"]
    for name, box in regions.items():
        lines.append(f"    {name:16s} {{{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}}}")
    lines.append("}")
    with open(args.regions, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"die {die_width:.3f} x {die_height:.3f} um, channels {channel_x:.3f} and"
          f" {channel_y:.3f} um, strips {strip_x:.3f} and {strip_y:.3f} um,"
          f" east column {die_width - east_x:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
