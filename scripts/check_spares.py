#!/usr/bin/env python3
# ======================================================================
# check_spares.py  Spare clusters of a routed level and their list
# ======================================================================

"""Spacing, clocks and ties of the spare cells (instances named
spare_CLUSTER_...) in a final DEF, and the spare list as CSV.

A site's distance is the Euclidean distance from its centre to the
centre of the bounding box of the nearest cluster's cells."""

import argparse
import csv
import re
import sys

import numpy as np

PREFIX = "spare_"
FILL = ("FILLER", "DECAP", "TAPCELL")
CLOCK_PASS = ("BUF", "INV", "CKINV", "HB")
TIES = ("TIELO", "TIEHI")
FLOPS = ("DFF", "SDF")
SCAN_PINS = ("SE", "SI")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"pins": {}, "width": None, "height": None, "class": None}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["width"], master["height"] = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and master["class"] is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = None
    for name, master in masters.items():
        if master["width"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    if not masters:
        raise CheckError("no macro in the LEF files")
    return masters


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    end = text.find(f"\nEND {name}", match.end())
    if end < 0:
        raise CheckError(f"{path}: {name} section does not end")
    body = text[match.end():end]
    items = [s.strip() for s in body.split(";") if s.strip()]
    if any(not item.startswith("-") for item in items):
        raise CheckError(f"{path}: unparsed statement in {name}")
    if len(items) != int(match.group(1)):
        raise CheckError(f"{path}: {name} declares {match.group(1)} items, holds {len(items)}")
    return items


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    dbu = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match:
            raise CheckError(f"{path}: unparsed row: {line}")
        x, y, count, lines, step, _ = map(int, match.groups())
        if lines != 1:
            raise CheckError(f"{path}: row of {lines} lines: {line}")
        rows.append((x / dbu, y / dbu, count, step / dbu))
    if not rows:
        raise CheckError(f"{path}: no rows")

    components = {}
    for item in section(text, "COMPONENTS", path):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
        }

    pins = {}
    for item in section(text, "PINS", path):
        words = item.split()
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        pins[unescape(words[1])] = direction.group(1) if direction else "INPUT"

    nets = {}
    for item in section(text, "NETS", path):
        head = item.split("+")[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    return {"rows": rows, "components": components, "pins": pins, "nets": nets}


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:10s} {text}")
        if not ok:
            self.failures += 1


def connectivity(design, masters):
    """Net of each (instance, pin) and the driver of each net."""
    net_of, driver = {}, {}
    comps = design["components"]
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                drives = design["pins"].get(pin) == "INPUT"
            else:
                if inst not in comps:
                    raise CheckError(f"net {net} names unknown instance {inst}")
                master = masters.get(comps[inst]["master"])
                if master is None:
                    raise CheckError(f"no LEF macro {comps[inst]['master']}")
                drives = master["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if drives:
                driver[net] = (inst, pin)
    return net_of, driver


def site_centres(design, regions, height):
    xs, ys = [], []
    for x, y, count, step in design["rows"]:
        centres_x = x + (np.arange(count) + 0.5) * step
        centre_y = y + height / 2
        keep = np.zeros(count, dtype=bool) if regions else np.ones(count, dtype=bool)
        for x0, y0, x1, y1 in regions:
            if y0 <= centre_y <= y1:
                keep |= (centres_x >= x0) & (centres_x <= x1)
        xs.append(centres_x[keep])
        ys.append(np.full(int(keep.sum()), centre_y))
    return np.concatenate(xs), np.concatenate(ys)


def check_spacing(design, masters, spares, regions, radius, report):
    height = min(m["height"] for m in masters.values() if m["class"] == "CORE")
    clusters = {}
    for name, comp in spares.items():
        master = masters[comp["master"]]
        box = (comp["x"], comp["y"], comp["x"] + master["width"], comp["y"] + master["height"])
        cluster = name[len(PREFIX):].split("_")[0]
        old = clusters.get(cluster, box)
        clusters[cluster] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    centres = np.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in clusters.values()])
    site_x, site_y = site_centres(design, regions, height)
    if site_x.size == 0:
        raise CheckError("no standard-cell site in the regions")
    nearest = np.full(site_x.size, np.inf)
    for cx, cy in centres:
        nearest = np.minimum(nearest, np.hypot(site_x - cx, site_y - cy))
    worst = int(np.argmax(nearest))
    far = int((nearest > radius).sum())
    report.item("spacing", far == 0,
                f"{site_x.size} sites, {len(clusters)} clusters, farthest site {nearest[worst]:.2f} um"
                f" at ({site_x[worst]:.3f}, {site_y[worst]:.3f}), limit {radius:g} um"
                + (f", {far} sites beyond it" if far else ""))
    return clusters


def clock_path(inst, net_of, driver, comps, clock_port):
    """Cells from a flop's clock pin to the port, and the fault if any."""
    net = net_of.get((inst, "CLK"))
    leaf = net
    path = []
    for _ in range(64):
        if net is None:
            return leaf, path, "open clock"
        source = driver.get(net)
        if source is None:
            return leaf, path, f"net {net} has no driver"
        if source[0] == "PIN":
            if source[1] != clock_port:
                return leaf, path, f"reaches port {source[1]}"
            return leaf, path, None
        master = comps[source[0]]["master"]
        path.append(f"{source[0]} ({master})")
        if master.startswith("ICG"):
            return leaf, path, f"gated by {source[0]}"
        if not master.startswith(CLOCK_PASS):
            return leaf, path, f"passes {source[0]} ({master})"
        net = net_of.get((source[0], "A"))
    return leaf, path, "no port within 64 stages"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF")
    parser.add_argument("--radius", type=float, required=True, help="um from any site to a cluster")
    parser.add_argument("--clock", required=True, help="clock port of the spare flops")
    parser.add_argument("--region", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="standard-cell area in um (repeatable; all rows if none)")
    parser.add_argument("--start", help="DEF before the spares; every new cell must be a spare")
    parser.add_argument("--other", default=None, metavar="REGEX",
                        help="names of new cells that the same stage adds besides the spares")
    parser.add_argument("--csv", help="spare list to write")
    args = parser.parse_args()

    try:
        regions = [tuple(float(v) for v in text.split(",")) for text in args.region]
        if any(len(r) != 4 for r in regions):
            raise CheckError("a region takes four numbers")
        masters = read_lefs(args.lefs)
        design = read_def(args.def_file)
        comps = design["components"]
        unknown = sorted({c["master"] for c in comps.values()} - set(masters))
        if unknown:
            raise CheckError(f"no LEF macro for {' '.join(unknown[:5])}")
        net_of, driver = connectivity(design, masters)

        report = Report()
        spares = {n: c for n, c in comps.items() if n.startswith(PREFIX)}
        if not spares:
            raise CheckError("no spare_* instance")
        unplaced = sorted(n for n, c in spares.items() if c["x"] is None)
        if unplaced:
            raise CheckError(f"unplaced spares: {' '.join(unplaced[:5])}")

        # Names: every cell that the start lacks is a spare
        if args.start:
            start = read_def(args.start)["components"]
            new = [n for n, c in comps.items() if n not in start and not c["master"].startswith(FILL)]
            other = [n for n in new if not n.startswith(PREFIX) and args.other and re.fullmatch(args.other, n)]
            stray = [n for n in new if not n.startswith(PREFIX) and n not in other]
            report.item("names", not stray, f"{len(new)} cells added, {len(other)} of them the stage's own, "
                        f"{len(stray)} other not named {PREFIX}*"
                        + (f": {' '.join(stray[:5])}" if stray else ""))

        clusters = check_spacing(design, masters, spares, regions, args.radius, report)

        # Ties and scan
        untied, scan = [], []
        for name, comp in spares.items():
            master = masters[comp["master"]]
            if comp["master"].startswith(FLOPS) and (comp["master"].startswith("SDF")
                                                     or any(p in master["pins"] for p in SCAN_PINS)):
                scan.append(name)
            if comp["master"].startswith(TIES):
                continue
            for pin, info in master["pins"].items():
                if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                    continue
                if pin == "CLK" and comp["master"].startswith(FLOPS):
                    continue
                source = driver.get(net_of.get((name, pin)))
                if source is None or source[0] == "PIN" or not comps[source[0]]["master"].startswith(TIES):
                    untied.append(f"{name}/{pin}")
        report.item("scan", not scan, f"{len(scan)} spare flops of a scan type" + (f": {' '.join(scan[:5])}" if scan else ""))
        report.item("ties", not untied, f"{len(untied)} spare inputs not on a tie cell"
                    + (f": {' '.join(untied[:5])}" if untied else ""))

        # Clocks of the spare flops
        leaves = {}
        flops = sorted(n for n, c in spares.items() if c["master"].startswith(FLOPS))
        for name in flops:
            leaf, path, fault = clock_path(name, net_of, driver, comps, args.clock)
            leaves[name] = leaf
            report.item("clock", fault is None and bool(path),
                        f"{name} on {leaf}: {' < '.join(path)} < {args.clock}"
                        + (f", {fault}" if fault else ""))
        if not flops:
            report.item("clock", False, "no spare flop")

        mix = {}
        for comp in spares.values():
            mix[comp["master"]] = mix.get(comp["master"], 0) + 1
        area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in spares.values())
        print(f"spares: {len(spares)} cells in {len(clusters)} clusters, {area:.2f} um2")
        for master, count in sorted(mix.items()):
            print(f"  {master:24s} {count:4d}")

        if args.csv:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["instance", "cell", "x_um", "y_um", "cluster", "clock_leaf"])
                for name in sorted(spares):
                    comp = spares[name]
                    writer.writerow([name, comp["master"], f"{comp['x']:.3f}", f"{comp['y']:.3f}",
                                     name[len(PREFIX):].split("_")[0], leaves.get(name, "")])
    except (OSError, CheckError, ValueError, KeyError, IndexError) as error:
        print(f"SPARE CHECK FAILED: {error}")
        return 2

    if report.failures:
        print(f"SPARE CHECK FAILED: {report.failures} items")
        return 1
    print("SPARE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
