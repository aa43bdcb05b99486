#!/usr/bin/env python3
# ======================================================================
# bumps.py  Bump array, rail assignment and IR source points
# ======================================================================

import argparse
import json
import os
import re
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from settings import read_settings  # noqa: E402


def read_power(path, group=None):
    """Total power of a report_power table in mW, or one group's."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == (group or "Total") and len(words) >= 5:
                return float(words[4]) * 1e3
    raise SystemExit(f"{path}: no {group or 'Total'} line")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # M9 straps by net, as x centres and their y extent
    straps = {}
    special = text[text.find("\nSPECIALNETS"):text.find("\nEND SPECIALNETS")]
    for statement in special.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", statement)
        if not name:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                statement):
            if int(width) == 0:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(name.group(1), []).append(
                (float(x1) / units, sorted((float(y1) / units, float(y2) / units))))

    # Places of the top's own cells
    cells = []
    components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    for master, x, y in re.findall(r"^\s*-\s+\S+\s+(\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)",
                                   components, re.M):
        if "ASAP7" in master and not master.startswith("TAPCELL"):
            cells.append((float(x) / units, float(y) / units))
    return straps, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed top DEF with its grid")
    parser.add_argument("plan", help="floorplan plan JSON")
    parser.add_argument("settings", help="the top's settings.tcl")
    parser.add_argument("--signoff", required=True,
                        help="the top's sign-off configuration, whose macro_mw gives a partition's power")
    parser.add_argument("--top-power", required=True, help="report_power of the placed top")
    parser.add_argument("--csv", required=True, help="bump list to write")
    parser.add_argument("--toml", required=True, help="IR sources to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.plan) as handle:
        plan = json.load(handle)
    straps, cells = read_def(args.def_file)
    power, part_power, ground = (settings["power_net"], settings["part_power_net"],
                                 settings["ground_net"])
    for net in (power, part_power, ground):
        if not straps.get(net):
            print(f"{args.def_file}: no M9 straps on {net}", file=sys.stderr)
            return 1

    # ------------------------------------------------------------------
    # Power by rail
    # ------------------------------------------------------------------

    # Each partition draws the power that the IR check gives it, its own
    # sign-off figure on the workload with the SRAMs at the
    # specification's figures.
    with open(args.signoff, "rb") as handle:
        partition = tomllib.load(handle)["power"]["macro_mw"][settings["part_master"]]
    rails = {part_power: len(plan["partitions"]) * partition,
             power: read_power(args.top_power)}

    # ------------------------------------------------------------------
    # Sites
    # ------------------------------------------------------------------

    pitch, pad = settings["bump_pitch"], settings["bump_pad"]
    die = plan["die"]
    columns = int((die[2] - die[0] - pad) // pitch) + 1
    rows = int((die[3] - die[1] - pad) // pitch) + 1
    y0 = die[1] + (die[3] - die[1] - (rows - 1) * pitch) / 2

    # Each partition draws its VDD_CL current from the sites over its own
    # outline, so the array's columns are shifted until every partition
    # holds as many of them as the one that holds fewest can, and then
    # until they stand most nearly centred on the partitions. Centred on
    # the die, two partitions of each row held two columns and two held
    # three.
    def column_fit(x0):
        xs = [x0 + k * pitch for k in range(columns)]
        held = [[x for x in xs if part["x"] <= x <= part["x"] + part["width"]]
                for part in plan["partitions"]]
        fewest = min(len(h) for h in held)
        offset = max(abs(sum(h) / len(h) - part["x"] - part["width"] / 2) if h else pitch
                     for h, part in zip(held, plan["partitions"]))
        return fewest, -offset
    last = die[2] - pad / 2 - (columns - 1) * pitch
    starts = [die[0] + pad / 2 + step * 0.1 for step in range(int((last - die[0] - pad / 2) / 0.1) + 1)]
    x0 = max(starts, key=column_fit)
    sites = [(i, j, x0 + i * pitch, y0 + j * pitch) for j in range(rows) for i in range(columns)]

    # Each rail's drop grows with its current and falls with its bumps
    # and its share of the M8 and M9 straps, so VDD takes the share of the
    # sites that its current over its strap share gives among the three
    # rails, VSS returning the current of both supplies, and at least
    # bump_least sites.
    nets89 = settings["strap_m89_nets"]
    shares = {net: nets89.count(net) / len(nets89) for net in (power, part_power, ground)}
    if min(shares.values()) <= 0:
        print(f"{args.settings}: a supply has no M8 and M9 strap", file=sys.stderr)
        return 1
    currents = {power: rails[power], part_power: rails[part_power],
                ground: rails[power] + rails[part_power]}
    weights = {net: currents[net] / shares[net] for net in currents}
    total = sum(weights.values())
    counts = {power: max(int(settings["bump_least"]),
                         round(len(sites) * weights[power] / total))}

    # VDD sites are picked one at a time, each where it most shortens the
    # summed distance from the top's cells to their nearest VDD bump, so
    # the bumps follow the strips. The other sites go to VDD_CL and VSS as
    # a checkerboard, the most even spread of two rails on one array.
    # VDD_CL's drop led at every grid that the IR check judged
    # (runs/dcu_top_05_grid_bumps.rst), and each partition draws its
    # VDD_CL current from the sites over its own outline. So the colour
    # is chosen over each partition's free sites, VDD_CL taking the one
    # with more of them there, and over the remaining sites as a whole.
    points = numpy.array(cells) if cells else numpy.zeros((0, 2))
    nearest = numpy.full(len(points), 2 * (die[2] - die[0] + die[3] - die[1]))
    chosen = {}
    for _ in range(counts[power]):
        best, best_gain = None, -1.0
        for site in sites:
            if (site[0], site[1]) in chosen:
                continue
            distance = numpy.abs(points[:, 0] - site[2]) + numpy.abs(points[:, 1] - site[3])
            gain = float(numpy.sum(numpy.maximum(nearest - distance, 0.0)))
            if gain > best_gain:
                best, best_gain = site, gain
        chosen[(best[0], best[1])] = power
        distance = numpy.abs(points[:, 0] - best[2]) + numpy.abs(points[:, 1] - best[3])
        nearest = numpy.minimum(nearest, distance)
    free = [s for s in sites if (s[0], s[1]) not in chosen]
    regions = [[s for s in free if part["x"] <= s[2] <= part["x"] + part["width"]
                and part["y"] <= s[3] <= part["y"] + part["height"]]
               for part in plan["partitions"]]
    inside = {(s[0], s[1]) for region in regions for s in region}
    regions.append([s for s in free if (s[0], s[1]) not in inside])
    for region in regions:
        colour = max((0, 1), key=lambda c: sum(1 for s in region if (s[0] + s[1]) % 2 == c))
        for i, j, x, y in region:
            chosen[(i, j)] = part_power if (i + j) % 2 == colour else ground
    bumps = [(f"B{j}_{i}", chosen[(i, j)], x, y) for i, j, x, y in sites]

    # ------------------------------------------------------------------
    # Source points
    # ------------------------------------------------------------------

    # Each bump feeds every strap of its net that runs under its pad,
    # along the pad's width.
    step = settings["bump_feed_step"]
    offsets = [k * step for k in range(-int(pad / 2 // step), int(pad / 2 // step) + 1)]
    sources = {net: [] for net in rails}
    sources[ground] = []
    for name, net, x, y in bumps:
        under = [(sx, low, high) for sx, (low, high) in straps[net]
                 if abs(sx - x) <= pad / 2 and low <= y <= high]
        if not under:
            nearest = min(straps[net], key=lambda strap: abs(strap[0] - x))
            under = [(nearest[0], *nearest[1])]
        sources[net] += [(sx, y + dy) for sx, low, high in under for dy in offsets
                         if low <= y + dy <= high]

    with open(args.csv, "w") as handle:
        handle.write("bump,net,x_um,y_um\n")
        for name, net, x, y in bumps:
            handle.write(f"{name},{net},{x:.3f},{y:.3f}\n")
    with open(args.toml, "w") as handle:
        for net, points in sources.items():
            items = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
            handle.write(f"sources.{net} = [{items}]\n")

    counts = {net: sum(1 for b in bumps if b[1] == net) for net in (power, part_power, ground)}
    print(f"power {power} {rails[power]:.1f} mW, {part_power} {rails[part_power]:.1f} mW"
          f" ({len(plan['partitions'])} x {partition:.1f}); M8 and M9 strap shares "
          + ", ".join(f"{net} {100 * share:.1f} %" for net, share in shares.items()))
    print(f"{columns} x {rows} sites at {pitch:.0f} um: "
          + ", ".join(f"{net} {count}" for net, count in counts.items())
          + f"; {sum(len(p) for p in sources.values())} source points on M9")
    return 0


if __name__ == "__main__":
    sys.exit(main())
