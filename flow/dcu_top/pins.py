#!/usr/bin/env python3
# ======================================================================
# pins.py  Top pin places by side and partition
# ======================================================================

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from settings import read_settings  # noqa: E402

# Track grid of the pin layers (offset, pitch), as the kit's tracks give
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}

# East and west edges, south to north: groups in this order, each by bit
EAST_ORDER = ["xbar_req_data[0-64]", "xbar_req_credit", "xbar_rtn_ready", "xbar_rtn_valid",
              "xbar_rtn_data", "xbar_req_valid", "xbar_req_data[65-]"]
WEST_ORDER = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "rst_reg_n", "clk_reg",
              "scan_in", "scan_en", "test_mode", "scan_out", "clk_core", "rst_core_n",
              "reg_ack", "reg_rdata"]


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round((value - offset) / pitch)


def track_value(track, layer):
    offset, pitch = TRACKS[layer]
    return offset + track * pitch


def spread_tracks(wanted, low, high, layer):
    """Tracks nearest the wanted places, in order, each used once and
    all within [low, high]."""
    first, last = on_track(low, layer) + 1, on_track(high, layer) - 1
    tracks = []
    for value in wanted:
        track = min(max(on_track(value, layer), first), last)
        if tracks and track <= tracks[-1]:
            track = tracks[-1] + 1
        tracks.append(track)
    # Pins pushed past the end slide back as a block.
    overrun = tracks[-1] - last if tracks else 0
    if overrun > 0:
        tracks = [t - overrun for t in tracks]
        for index in range(len(tracks) - 2, -1, -1):
            tracks[index] = min(tracks[index], tracks[index + 1] - 1)
    if tracks and tracks[0] < first:
        raise SystemExit(f"{len(wanted)} pins do not fit on {layer} in [{low}, {high}]")
    return [track_value(t, layer) for t in tracks]


def group_key(name, order):
    base, bit = split_bit(name)
    for index, group in enumerate(order):
        match = re.match(r"^(\w+)(?:\[(\d+)-(\d*)\])?$", group)
        prefix, low, high = match.groups()
        if base != prefix:
            continue
        if low is not None and not (int(low) <= bit and (not high or bit <= int(high))):
            continue
        return index, bit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("query", help="query.json of the synthesized top")
    parser.add_argument("plan", help="floorplan plan JSON")
    parser.add_argument("settings", help="the top's settings.tcl")
    parser.add_argument("--tcl", required=True, help="pin commands to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.query) as handle:
        ports = [p["name"] for p in json.load(handle)["ports"]]
    with open(args.plan) as handle:
        plan = json.load(handle)
    die = plan["die"]
    keep = settings["pin_corner_keep"]
    part_pins = plan["partition"]["pins"]
    parts = {int(re.search(r"(\d+)$", p["name"]).group(1)): p for p in plan["partitions"]}

    sides = {"north": [], "south": [], "east": [], "west": []}
    for name in ports:
        side = next((s for s in sides if any(fnmatch.fnmatchcase(name, p)
                                             for p in settings[f"{s}_pins"])), None)
        if side is None:
            print(f"{name}: no side is planned for this port", file=sys.stderr)
            return 1
        sides[side].append(name)

    lines = []

    # ------------------------------------------------------------------
    # Core ports
    # ------------------------------------------------------------------

    # Each core port stands on the top track nearest its partition pin,
    # so the wire between them is a short straight run across the strip.
    layer = settings["pin_layer_ns"]
    for side in ("north", "south"):
        wanted = []
        for name in sides[side]:
            core, rest = re.match(r"^core(\d+)_(.*)$", name).groups()
            part = parts[int(core)]
            inner = f"core_{rest}"
            if inner not in part_pins:
                print(f"{name}: {part['name']} has no pin {inner}", file=sys.stderr)
                return 1
            wanted.append((part["x"] + part_pins[inner][0], name))
        wanted.sort()
        places = spread_tracks([x for x, _ in wanted], die[0] + keep, die[2] - keep, layer)
        y = die[3] if side == "north" else die[1]
        lines.append(f"\n# {side.capitalize()} edge, {len(wanted)} core pins")
        for (_, name), x in zip(wanted, places):
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer}"
                         f" -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")

    # ------------------------------------------------------------------
    # Crossbar, register, clock and test ports
    # ------------------------------------------------------------------

    # Spread evenly along the edge in the order of the lists above, which
    # centres the return port and the scan ports on the central channel.
    layer = settings["pin_layer_ew"]
    for side, order in (("east", EAST_ORDER), ("west", WEST_ORDER)):
        keyed = []
        for name in sides[side]:
            key = group_key(name, order)
            if key is None:
                print(f"{name}: no place in the {side} order", file=sys.stderr)
                return 1
            keyed.append((key, name))
        keyed.sort()
        low, high = die[1] + keep, die[3] - keep
        step = (high - low) / len(keyed)
        places = spread_tracks([low + step * (i + 0.5) for i in range(len(keyed))],
                               low, high, layer)
        x = die[2] if side == "east" else die[0]
        lines.append(f"\n# {side.capitalize()} edge, {len(keyed)} pins")
        for (_, name), y in zip(keyed, places):
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer}"
                         f" -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines).lstrip() + "\n")
    print(" ".join(f"{side} {len(names)}" for side, names in sides.items()) + " pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
