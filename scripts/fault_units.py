#!/usr/bin/env python3
# ======================================================================
# fault_units.py  The ATPG's faults left AU or ND, by the unit behind them
# ======================================================================

# Synthesis keeps the names of flops and SRAMs (u_pipe.stage_q[3]...),
# but names the gates between them _12345_, and placement and timing
# repair add hold, rebuffer and input cells. A named cell belongs to the
# unit that starts its name. An unnamed cell belongs to the unit that
# most of the cells it drives belong to, taken through any chain of
# unnamed cells; one that drives only output ports is put to "ports",
# and one that drives nothing to "unloaded". The spare cells of release
# 1.2 (spare_...) are put to "spares".
# Partition cells of the top are counted under u_part* for all eight.

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "atpg"))
sys.path.insert(0, str(ROOT / "scripts"))

import liberty  # noqa: E402
from frontend import PHYSICAL, clean, flatten  # noqa: E402
from gate_netlist import parse_netlist  # noqa: E402

CLASSES = ("AU", "ND")
INDEX = re.compile(r"\[\d+\]")


def fail(message):
    sys.exit(f"fault_units: {message}")


def name_unit(path):
    """The unit that a cell's own name gives, or None for a made-up name."""
    prefix = ""
    match = re.match(r"(u_part)\d+/(.*)", path)
    if match:
        prefix, path = match.group(1) + "*/", match.group(2)
    if clean(path).startswith("spare_"):
        return prefix + "spares"
    parts = clean(path).split(".")
    if len(parts) < 2 or not re.match(r"[ug]_", parts[0]):
        return None
    unit = INDEX.sub("[*]", parts[0])
    if unit.startswith("g_") and len(parts) > 2 and parts[1].startswith("u_"):
        unit += "." + parts[1]
    return prefix + unit


def instance_units(flat, cells, port_nets):
    count = len(flat.instances)
    named = [name_unit(path) for path, _, _ in flat.instances]
    sinks = {}
    outputs = [[] for _ in range(count)]
    for index, (_, cell, pins) in enumerate(flat.instances):
        directions = cells[cell].directions
        for pin, nets in pins.items():
            way = directions.get(pin)
            if way == "input":
                for net in nets:
                    sinks.setdefault(net, []).append(index)
            elif way == "output":
                outputs[index].extend(nets)
            else:
                fail(f"{flat.instances[index][0]}: pin {pin} of {cell} has no direction")
    unit = list(named)
    state = [2 if item else 0 for item in named]  # 0 new, 1 on the stack, 2 done
    for start in range(count):
        if state[start]:
            continue
        state[start] = 1
        votes = {start: Counter()}
        stack = [(start, iter([sink for net in outputs[start] for sink in sinks.get(net, ())]))]
        while stack:
            node, pending = stack[-1]
            advanced = False
            for child in pending:
                if state[child] == 2:
                    if unit[child]:
                        votes[node][unit[child]] += 1
                elif state[child] == 0:
                    state[child] = 1
                    votes[child] = Counter()
                    grand = [sink for net in outputs[child] for sink in sinks.get(net, ())]
                    stack.append((child, iter(grand)))
                    advanced = True
                    break
                # A child on the stack closes a loop through unnamed cells; it gives no vote
            if advanced:
                continue
            stack.pop()
            tally = votes.pop(node)
            if tally:
                unit[node] = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0]
            elif any(net in port_nets for net in outputs[node]):
                unit[node] = "ports"
            else:
                unit[node] = "unloaded"
            state[node] = 2
            if stack:
                parent = stack[-1][0]
                votes[parent][unit[node]] += 1
    return {path: unit[index] for index, (path, _, _) in enumerate(flat.instances)}


def main():
    parser = argparse.ArgumentParser(description="AU and ND faults of a pattern set by unit")
    parser.add_argument("--faults", required=True, help="faults.txt of the set")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(parse_netlist(path))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    flat, top, ports = flatten(modules, arguments.top)
    port_nets = {net for bit, net in ports.items() if top.directions.get(bit.split("[")[0]) == "output"}
    flat.instances = [item for item in flat.instances if not PHYSICAL.match(item[1])]
    used = {cell for _, cell, _ in flat.instances}
    cells = liberty.read_liberty(arguments.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    units = instance_units(flat, cells, port_nets)

    table = {}
    counted = 0
    lines = 0
    with open(arguments.faults) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                fail(f"{arguments.faults}: line {lines + 1} has {len(fields)} fields, not 6")
            lines += 1
            site, _, name, cause, representative, _ = fields
            if representative != "1" or name not in CLASSES:
                continue
            path = site.rsplit("/", 1)[0] if "/" in site else None
            if path is None:
                unit = "ports"
            elif path in units:
                unit = units[path]
            else:
                fail(f"{arguments.faults}: site {site} is on no cell of the netlists")
            key = f"{name} {cause}"
            table.setdefault(unit, Counter())[key] += 1
            counted += 1
    if not lines:
        fail(f"{arguments.faults} holds no fault")
    Path(arguments.out).write_text(json.dumps(
        {"faults": arguments.faults, "collapsed_au_nd": counted,
         "units": {unit: dict(sorted(counts.items())) for unit, counts in sorted(table.items())}},
        indent=1) + "\n")
    print(f"fault_units: {counted} collapsed AU and ND faults in {len(table)} units, wrote {arguments.out}")


if __name__ == "__main__":
    main()
