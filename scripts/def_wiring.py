#!/usr/bin/env python3
# ======================================================================
# def_wiring.py  Routed wiring of two DEFs, per net and layer
# ======================================================================
"""Compare the routed wiring of two DEFs of one design.

Every net whose routing statements differ is listed with its wire
length and via count on each layer before and after. The components,
pins and special nets are compared too, so that a metal-only change
shows as wiring alone. Exits 1 on an unreadable file.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def statements(text):
    """Split a DEF section body into its '- name ... ;' records."""
    records = []
    for chunk in re.split(r"(?:^|\n)\s*-\s+", text)[1:]:
        body = chunk.rsplit(";", 1)[0] if ";" in chunk else chunk
        name, _, rest = body.strip().partition(" ")
        records.append((name, " ".join(rest.split())))
    return records


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"def_wiring: no {name} section in {path}")
    return match.group(1)


def wiring(route):
    """Length in DEF units and via count for each layer of a net."""
    lengths = collections.Counter()
    vias = collections.Counter()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", route)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        for x, y in POINT.findall(part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
        tail = POINT.sub(" ", part).split()[1:]
        for word in tail:
            if word.upper() in {"RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}:
                break
            if not re.fullmatch(r"[-\d]+", word) and word != "+":
                vias[word] += 1
    return lengths, vias


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"def_wiring: {error}")
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        sys.exit(f"def_wiring: no UNITS in {path}")
    design = {"unit": int(unit.group(1))}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        design[name] = dict(statements(section(text, name, path)))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    unit = before["unit"]

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        old, new = before[name], after[name]
        changed = sorted(key for key in old.keys() | new.keys() if old.get(key) != new.get(key))
        print(f"{name.lower():12s} {len(new):7d}  changed {len(changed)}")
        for key in changed[:20]:
            print(f"  {key}")

    old, new = before["NETS"], after["NETS"]
    changed = sorted(key for key in old.keys() | new.keys() if old.get(key) != new.get(key))
    print(f"{'nets':12s} {len(new):7d}  changed {len(changed)}"
          f" (added {len(new.keys() - old.keys())}, removed {len(old.keys() - new.keys())})")
    print()
    print(f"{'net':40s} {'layer':6s} {'before_um':>10s} {'after_um':>10s} {'vias_before':>12s} {'vias_after':>11s}")

    layers = set()
    totals = collections.defaultdict(lambda: [0, 0, 0, 0])
    for net in changed:
        length_old, vias_old = wiring(old.get(net, ""))
        length_new, vias_new = wiring(new.get(net, ""))
        for layer in sorted(length_old.keys() | length_new.keys()):
            print(f"{net:40s} {layer:6s} {length_old[layer] / unit:10.3f} {length_new[layer] / unit:10.3f}")
            totals[layer][0] += length_old[layer]
            totals[layer][1] += length_new[layer]
            if length_old[layer] != length_new[layer] or old.get(net) is None or new.get(net) is None:
                layers.add(layer)
        for via in sorted(vias_old.keys() | vias_new.keys()):
            print(f"{net:40s} {via:6s} {'':>10s} {'':>10s} {vias_old[via]:12d} {vias_new[via]:11d}")
            totals[via][2] += vias_old[via]
            totals[via][3] += vias_new[via]
            if vias_old[via] != vias_new[via]:
                layers.add(via)
        if length_old == length_new and vias_old == vias_new:
            layers.add("(same lengths, other shapes)")

    print()
    print(f"{'total of changed nets':40s} {'layer':6s} {'before_um':>10s} {'after_um':>10s} {'vias_before':>12s} {'vias_after':>11s}")
    for layer in sorted(totals):
        length_old, length_new, vias_old, vias_new = totals[layer]
        if vias_old or vias_new:
            print(f"{'':40s} {layer:6s} {'':>10s} {'':>10s} {vias_old:12d} {vias_new:11d}")
        else:
            print(f"{'':40s} {layer:6s} {length_old / unit:10.3f} {length_new / unit:10.3f}")
    print()
    print("layers and vias changed: " + (" ".join(sorted(layers)) if layers else "none"))


if __name__ == "__main__":
    main()
