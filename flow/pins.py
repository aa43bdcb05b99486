#!/usr/bin/env python3
# ======================================================================
# pins.py  Pin places on the outer and inner edges
# ======================================================================

import argparse
import fnmatch
import json
import re
import sys

from settings import read_settings

OPPOSITE = {"north": "south", "south": "north"}

# Track grid of the pin layers (offset, pitch), as the kit's tracks give
TRACKS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048)}


def bit_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def side_of(name, settings):
    """Edge of a port, by the first pattern of the settings that fits."""
    for group in ("outer_pins", "inner_pins"):
        for index, pattern in enumerate(settings[group]):
            if fnmatch.fnmatchcase(name, pattern):
                return group, index
    return None, None


def edge_places(count, low, high, layer):
    """count places on the layer's tracks, spread evenly over [low, high]."""
    offset, pitch = TRACKS[layer]
    step = (high - low) / count
    places = []
    for index in range(count):
        x = low + step * (index + 0.5)
        track = round((x - offset) / pitch)
        if places and track <= places[-1]:
            track = places[-1] + 1
        places.append(track)
    return [offset + track * pitch for track in places]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("query", help="query.json of the synthesized netlist")
    parser.add_argument("plan", help="floorplan plan JSON")
    parser.add_argument("settings", help="the level's settings.tcl")
    parser.add_argument("--tcl", required=True, help="pin commands to write")
    args = parser.parse_args()

    with open(args.query) as handle:
        ports = [p["name"] for p in json.load(handle)["ports"]]
    with open(args.plan) as handle:
        die = json.load(handle)["die"]
    settings = read_settings(args.settings)

    edges = {"outer_pins": settings["outer_edge"],
             "inner_pins": OPPOSITE[settings["outer_edge"]]}
    groups = {"outer_pins": [], "inner_pins": []}
    for name in ports:
        group, index = side_of(name, settings)
        if group is None:
            print(f"{name}: no edge is planned for this port", file=sys.stderr)
            return 1
        groups[group].append((index, bit_order(name), name))

    layer = settings["pin_layer_ns"]
    keep = settings["pin_corner_keep"]
    lines = []
    for group, members in groups.items():
        edge = edges[group]
        members.sort()
        y = die[3] if edge == "north" else die[1]
        places = edge_places(len(members), die[0] + keep, die[2] - keep, layer)
        lines.append(f"\n# {edge.capitalize()} edge, {len(members)} pins")
        for (_, _, name), x in zip(members, places):
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer}"
                         f" -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines).lstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
