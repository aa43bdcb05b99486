#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ======================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from settings import read_settings  # noqa: E402

# DEF orientations without a turn: (x mirrored, y mirrored)
ORIENT = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}
FILL = ("FILLER", "DECAP")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lefs(paths):
    """Size, class, pin directions and signal pin extent of each macro."""
    masters = {}
    layers = []
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == "MACRO":
                    master = {"pins": {}, "pin_x": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["width"], master["height"] = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and "class" not in master:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    pin["use"] = words[1]
                elif words[0] == "RECT" and pin and pin["use"] == "SIGNAL":
                    master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin["name"]:
                        pin = None
                    elif words[1] in masters:
                        master = None
    routing = [name for name in dict.fromkeys(layers) if re.fullmatch(r"M\d+", name)]
    return masters, routing


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def statements(text, section):
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}")
    if start < 0:
        return []
    body = text[text.find("\n", start + 1):end]
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count) * float(step) / units))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[unescape(words[1])] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layers": set(layer),
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    net_layers = set()
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    signal_layers = set(net_layers)
    for statement in statements(text, "SPECIALNETS"):
        net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        net_layers.update(re.findall(r"LAYER (M\d+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "net_layers": net_layers, "signal_layers": signal_layers}


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:14s} {text}")
        if not ok:
            self.failures += 1


def box(design, masters, name):
    comp = design["components"][name]
    master = masters[comp["master"]]
    return comp["x"], comp["y"], comp["x"] + master["width"], comp["y"] + master["height"]


def check_utilization(design, masters, settings, report, core, placed, final=False):
    cell_area = macro_area = spare_area = 0.0
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        area = master["width"] * master["height"]
        if master.get("class") == "BLOCK":
            macro_area += area
        elif not comp["master"].startswith(FILL):
            cell_area += area
            if name.startswith("spare_"):
                spare_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # A placed design is judged by the area that the clock tree and hold
    # repair will give it.
    stage = "after the tree"
    if placed:
        cell_area *= settings["tree_growth"]
        stage = f"placed x {settings['tree_growth']:.3f}"
    elif final:
        stage = f"final, spares {spare_area:.0f}"
    utilization = (cell_area + macro_area) / core_area
    target, band = settings["utilization"], settings["utilization_band"]
    report.item("utilization", abs(utilization - target) <= band + 1e-9,
                f"{100 * utilization:.1f} % of {core_area:.0f} um2"
                f" (cells {cell_area:.0f} {stage},"
                f" macros {macro_area:.0f}; plan {100 * target:.0f} +- {100 * band:.0f})")


def check_macros(design, masters, settings, report, core):
    slack = settings["macro_edge_slack"]
    halo = settings["macro_halo"]
    macros = [n for n, c in design["components"].items()
              if masters[c["master"]].get("class") == "BLOCK"]
    boxes = {name: box(design, masters, name) for name in macros}

    for name in macros:
        lx, ly, ux, uy = boxes[name]
        comp = design["components"][name]
        master = masters[comp["master"]]

        # Flush with the core edge, so no short row is left beside it
        gaps = (lx - core[0], ly - core[1], core[2] - ux, core[3] - uy)
        flush = min(gaps) <= slack and min(gaps) >= -slack
        report.item("keep-out", flush and comp["status"] in ("FIXED", "FIRM", "COVER"),
                    f"{name} {comp['status']}, {min(gaps):.3f} um from the core edge")

        # Pins toward the logic: the pin edge must face open core
        mirrored_x, _ = ORIENT.get(comp["orient"], (None, None))
        pin_west = sum(master["pin_x"]) / max(len(master["pin_x"]), 1) < master["width"] / 2
        faces_west = pin_west != mirrored_x
        room = lx - core[0] if faces_west else core[2] - ux
        blocked = any(other != name and
                      (boxes[other][2] <= lx + slack and boxes[other][2] >= lx - halo - 1.0
                       if faces_west else
                       boxes[other][0] >= ux - slack and boxes[other][0] <= ux + halo + 1.0)
                      and boxes[other][1] < uy and boxes[other][3] > ly
                      for other in macros)
        report.item("orientation", comp["orient"] in ORIENT and room >= 10.0 and not blocked,
                    f"{name} {comp['orient']}, pins face {'west' if faces_west else 'east'}"
                    f" with {room:.1f} um of core")

    # No standard cell inside a macro's halo
    intruders = 0
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if master.get("class") == "BLOCK" or comp["x"] is None:
            continue
        cx, cy = comp["x"] + master["width"] / 2, comp["y"] + master["height"] / 2
        for lx, ly, ux, uy in boxes.values():
            if lx - halo < cx < ux + halo and ly - halo < cy < uy + halo:
                intruders += 1
    report.item("keep-out", intruders == 0, f"{intruders} cells inside a macro halo of {halo} um")


def check_pins(design, settings, report):
    die = design["die"]
    outer = settings["outer_edge"]
    inner = "south" if outer == "north" else "north"
    edge_y = {"north": die[3], "south": die[1]}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = None
        for group, edge in (("outer_pins", outer), ("inner_pins", inner)):
            if any(fnmatch.fnmatchcase(name, p) for p in settings[group]):
                expected = edge
                break
        if expected is None or pin["y"] is None or abs(pin["y"] - edge_y[expected]) > 0.5:
            wrong.append(name)
    report.item("pin sides", not wrong,
                f"{len(design['pins']) - len(wrong)} pins on their planned edge"
                + (f", wrong: {' '.join(wrong[:8])}" if wrong else ""))


def check_layers(design, routing, settings, report):
    top = routing.index(settings["max_layer"])
    high = sorted(l for l in design["net_layers"] if l in routing and routing.index(l) > top)
    pin_layers = set().union(*(p["layers"] for p in design["pins"].values()))
    high += sorted(l for l in pin_layers if l in routing and routing.index(l) > top)
    report.item("layers", not high, f"routing and pins up to {settings['max_layer']}"
                + (f", found {' '.join(sorted(set(high)))}" if high else ""))
    supply = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    on_layer = [p for p in supply if p["layers"] == {settings["supply_pin_layer"]}]
    report.item("layers", bool(supply) and len(on_layer) == len(supply),
                f"{len(on_layer)} of {len(supply)} supply pins on {settings['supply_pin_layer']}")


def check_chains(design, masters, settings, report):
    comps = design["components"]
    loads = defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            # A port drives its net when it is an input of the design.
            if inst == "PIN":
                drives = design["pins"][pin]["direction"] == "INPUT"
            else:
                drives = masters[comps[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if drives:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = comps[source[0]]["master"]
            net = net_of.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    def next_stage(net):
        """SI pins and scan_out pins that a net reaches through buffers
        and pairs of inverters, which repair may put into a chain."""
        found, frontier = [], [(net, False)]
        for _ in range(24):
            following = []
            for current, inverted in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin.startswith(settings["scan_out_port"]) and not inverted:
                            found.append(("PIN", pin))
                        continue
                    master = comps[inst]["master"]
                    if pin == "SI" and not inverted:
                        found.append((inst, pin))
                    elif pin == "A" and master.startswith(BUFFERS + INVERTERS):
                        output = net_of.get((inst, "Y"))
                        if output:
                            following.append((output, inverted != master.startswith(INVERTERS)))
            frontier = following
            if not frontier:
                break
        return found

    scan_flops = {n for n, c in comps.items() if c["master"].startswith("SDFH")}
    chained = set()
    # A level with a second scan clock shifts its last chain on it, or
    # the chain that scan_reg_chain names where scan_chain_bits lists
    # the chains.
    first = int(settings.get("scan_first_chain", 0))
    count = int(settings["scan_chains"])
    chains = list(range(first, first + count))
    reg_chain = chains[-1]
    if "scan_chain_bits" in settings:
        chains = [int(bit) for bit in settings["scan_chain_bits"]]
        reg_chain = int(settings["scan_reg_chain"])
    for chain in chains:
        clock = settings["scan_clock"]
        if "scan_reg_clock" in settings and chain == reg_chain:
            clock = settings["scan_reg_clock"]
        start = f"{settings['scan_in_port']}[{chain}]"
        end = f"{settings['scan_out_port']}[{chain}]"
        net = net_of.get(("PIN", start))
        length, clocks, problem, last = 0, set(), None, None
        while net and problem is None:
            stages = next_stage(net)
            if len(stages) != 1:
                problem = f"{len(stages)} scan loads after {last or start}"
                break
            inst, pin = stages[0]
            if inst == "PIN":
                if pin != end:
                    problem = f"reaches {pin}"
                break
            if inst in chained:
                problem = f"loops at {inst}"
                break
            chained.add(inst)
            clocks.add(clock_root(inst))
            last = inst
            length += 1
            net = net_of.get((inst, "QN"))
        if net is None and problem is None:
            problem = f"open after {last or start}"
        if problem is None and last and "stage1" in last:
            problem = f"ends on the synchronizer stage {last}"
        if problem is None and clocks != {clock}:
            problem = f"flops of clocks {sorted(map(str, clocks))}"
        report.item("chains", problem is None,
                    f"{start} to {end}: {length} flops" + (f", {problem}" if problem else ""))
    # The scan enable reaches every SE pin through its buffer tree, with
    # an even number of inversions.
    enabled = 0
    frontier = [(net_of.get(("PIN", settings["scan_enable"])), False)]
    while frontier:
        following = []
        for net, inverted in frontier:
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    continue
                master = comps[inst]["master"]
                if pin == "SE" and not inverted:
                    enabled += 1
                elif pin == "A" and master.startswith(BUFFERS + INVERTERS):
                    following.append((net_of.get((inst, "Y")), inverted != master.startswith(INVERTERS)))
        frontier = [(net, inverted) for net, inverted in following if net]
    # A spare clock gate has its SE tied low until a fix uses it.
    enable_pins = sum(1 for (inst, pin) in net_of if pin == "SE" and not inst.startswith("spare_"))
    report.item("chains", enabled == enable_pins and enabled > 0,
                f"{settings['scan_enable']} reaches {enabled} of {enable_pins} SE pins")

    unchained = len(scan_flops - chained)
    report.item("chains", unchained == 0 and len(scan_flops) > 0,
                f"{len(chained)} of {len(scan_flops)} scan flops on chains")


# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

# DEF orientations of the partition rows
ROW_ORIENT = {"north": "N", "south": "FS"}


def top_partitions(design, settings):
    """Partitions by number, with their boxes."""
    found = {}
    for name, comp in design["components"].items():
        if comp["master"] != settings["part_master"]:
            continue
        match = re.fullmatch(re.escape(settings["part_prefix"]) + r"(\d+)", name)
        if match:
            found[int(match.group(1))] = name
    return found


def check_top_partitions(design, masters, settings, report, core):
    parts = top_partitions(design, settings)
    per_row = int(settings["row_parts"])
    report.item("partitions", sorted(parts) == list(range(2 * per_row)),
                f"{len(parts)} instances of {settings['part_master']}")
    if sorted(parts) != list(range(2 * per_row)):
        return None
    boxes = {index: box(design, masters, name) for index, name in parts.items()}
    site, row = settings["site_width"], settings["row_height"]
    for index, name in parts.items():
        comp = design["components"][name]
        lx, ly, _, _ = boxes[index]
        north = index < per_row
        expected = ROW_ORIENT["north" if north else "south"]
        on_grid = (abs((lx - core[0]) / site - round((lx - core[0]) / site)) < 1e-3
                   and abs((ly - core[1]) / row - round((ly - core[1]) / row)) < 1e-3)
        report.item("partitions", comp["status"] in ("FIXED", "FIRM", "COVER")
                    and comp["orient"] == expected and on_grid,
                    f"{name} {comp['status']} {comp['orient']} at ({lx:.3f}, {ly:.3f})"
                    f"{'' if on_grid else ', off the row and site grid'}")

    # Rows of four, numbered west to east, north row first
    order_ok = all(boxes[i][0] < boxes[i + 1][0] for r in (0, per_row) for i in range(r, r + per_row - 1))
    order_ok &= all(boxes[i][1] > boxes[i + per_row][1] for i in range(per_row))
    report.item("partitions", order_ok, "numbered west to east, 0 to 3 north and 4 to 7 south")
    return boxes


def check_top_channels(design, settings, report, boxes):
    die = design["die"]
    per_row = int(settings["row_parts"])
    limit = settings["channel"] + 1e-6
    gaps = []
    for first in (0, per_row):
        for i in range(first, first + per_row - 1):
            gaps.append(boxes[i + 1][0] - boxes[i][2])
    central = min(boxes[i][1] for i in range(per_row)) - max(boxes[i][3] for i in range(per_row, 2 * per_row))
    report.item("channels", all(0 < g <= limit for g in gaps) and 0 < central <= limit,
                f"between partitions {min(gaps):.3f} to {max(gaps):.3f} um, central {central:.3f} um"
                f" (at most {settings['channel']:.0f})")
    strips = {"west": min(b[0] for b in boxes.values()) - die[0],
              "north": die[3] - max(b[3] for b in boxes.values()),
              "south": min(b[1] for b in boxes.values()) - die[1]}
    report.item("channels", all(0 < w <= settings["edge_strip"] + 1e-6 for w in strips.values()),
                ", ".join(f"{side} strip {width:.3f} um" for side, width in strips.items()))
    east = die[2] - max(b[2] for b in boxes.values())
    report.item("channels", abs(east - settings["east_column"]) <= 1.0,
                f"east column {east:.3f} um (plan {settings['east_column']:.0f})")


def check_top_pins(design, settings, report, boxes):
    die = design["die"]
    per_row = int(settings["row_parts"])
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for s in ("north", "south", "east", "west")
                     if any(fnmatch.fnmatchcase(name, p) for p in settings[f"{s}_pins"])), None)
        if side is None or pin["x"] is None:
            wrong.append(name)
            continue
        places = {"north": abs(pin["y"] - die[3]), "south": abs(pin["y"] - die[1]),
                  "east": abs(pin["x"] - die[2]), "west": abs(pin["x"] - die[0])}
        if places[side] > 0.5:
            wrong.append(name)
            continue
        # A core's pins stand over its own partition and the channels
        # beside it.
        core = re.match(r"core(\d+)_", name)
        if core:
            lx, _, ux, _ = boxes[int(core.group(1))]
            if not lx - settings["channel"] <= pin["x"] <= ux + settings["channel"]:
                wrong.append(name)
        elif side in ("north", "south"):
            wrong.append(name)
    report.item("pin sides", not wrong,
                f"{len(design['pins']) - len(wrong)} pins on their planned side"
                + (f", wrong: {' '.join(wrong[:8])}" if wrong else ""))


def check_top_utilization(design, masters, settings, report):
    """Cells over rows, which stand only in the top's own areas."""
    row_area = sum((r[2] - r[0]) * settings["row_height"] for r in design["rows"])
    cell_area = 0.0
    for comp in design["components"].values():
        master = masters[comp["master"]]
        if master.get("class") != "BLOCK" and not comp["master"].startswith(FILL):
            cell_area += master["width"] * master["height"]
    utilization = cell_area / row_area
    report.item("utilization", utilization <= settings["place_density"],
                f"{100 * utilization:.1f} % of the top's {row_area:.0f} um2 of rows"
                f" (cells {cell_area:.0f} um2, at most {100 * settings['place_density']:.0f} %)")


def check_top_layers(design, routing, settings, report):
    top = routing.index(settings["max_layer"])
    high = sorted(l for l in design["signal_layers"] if l in routing and routing.index(l) > top)
    pin_layers = set().union(*(p["layers"] for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")))
    high += sorted(l for l in pin_layers if l in routing and routing.index(l) > top)
    report.item("layers", not high, f"signal routing and pins up to {settings['max_layer']}"
                + (f", found {' '.join(sorted(set(high)))}" if high else ""))
    supply = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    on_layer = [p for p in supply if p["layers"] == {settings["supply_pin_layer"]}]
    report.item("layers", bool(supply) and len(on_layer) == len(supply),
                f"{len(on_layer)} of {len(supply)} supply pins on {settings['supply_pin_layer']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("settings", help="the level's settings.tcl")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF")
    parser.add_argument("--after-tree", action="store_true",
                        help="the DEF holds the clock tree and hold repair")
    parser.add_argument("--final", action="store_true",
                        help="the DEF is a final layout, spare cells counted")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters, routing = read_lefs(args.lefs)
    design = read_def(args.def_file)
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + settings["row_height"])

    report = Report()
    if "part_master" in settings:
        boxes = check_top_partitions(design, masters, settings, report, core)
        if boxes:
            check_top_channels(design, settings, report, boxes)
            check_top_pins(design, settings, report, boxes)
        check_top_utilization(design, masters, settings, report)
        check_chains(design, masters, settings, report)
        check_top_layers(design, routing, settings, report)
    else:
        check_utilization(design, masters, settings, report, core,
                          not (args.after_tree or args.final), args.final)
        check_macros(design, masters, settings, report, core)
        check_pins(design, settings, report)
        check_chains(design, masters, settings, report)
        check_layers(design, routing, settings, report)

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} items")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
