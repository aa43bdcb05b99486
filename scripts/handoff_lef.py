#!/usr/bin/env python3
# ======================================================================
# handoff_lef.py  Abstract against its netlist, die and supplies
# ======================================================================

import argparse
import json
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"handoff_lef: cannot read {path}: {error.strerror}")


def routing_layers(tech):
    """Routing layers of the technology LEF, bottom up."""
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", read(tech), re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    return layers


def netlist_ports(path, module):
    """Bit-level port names of one module of a flat Verilog netlist."""
    text = read(path)
    found = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"handoff_lef: no module {module} in {path}")
    ports = set()
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(1), re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if msb is None or msb == "":
                ports.add(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    return ports


def macro(text, name):
    found = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not found:
        return None
    body = found.group(1)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin_body, re.M))
        pins[pin] = (use.group(1) if use else "SIGNAL", layers)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M)) if obstruction else set()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    return {"pins": pins, "blocked": blocked,
            "size": (float(size.group(1)), float(size.group(2))) if size else None}


def main():
    parser = argparse.ArgumentParser(description="Checks a LEF abstract against its level")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for the routing layers")
    parser.add_argument("--netlist", required=True, help="Verilog netlist whose ports the pins must match")
    parser.add_argument("--plan", required=True, help="floorplan JSON whose die box is the macro size")
    parser.add_argument("--supply", nargs=3, action="append", default=[], metavar=("NET", "USE", "LAYER"),
                        help="supply pin that must stand on LAYER with USE POWER or GROUND")
    parser.add_argument("--top-layer", required=True, help="highest layer that must be blocked")
    args = parser.parse_args()

    abstract = macro(read(args.lef), args.macro)
    if abstract is None:
        sys.exit(f"handoff_lef: FAIL {args.lef} has no macro {args.macro}")
    problems = []

    with open(args.plan) as handle:
        die = json.load(handle)["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["size"] is None or any(abs(a - b) > 0.001 for a, b in zip(abstract["size"], (width, height))):
        problems.append(f"size {abstract['size']}, die {width:.3f} x {height:.3f}")

    signals = {pin for pin, (use, _) in abstract["pins"].items() if use not in ("POWER", "GROUND")}
    ports = netlist_ports(args.netlist, args.macro)
    missing = sorted(ports - signals)
    extra = sorted(signals - ports)
    if missing or extra:
        problems.append(f"{len(missing)} netlist ports without a pin {missing[:5]}, "
                        f"{len(extra)} pins without a port {extra[:5]}")

    for net, use, layer in args.supply:
        if net not in abstract["pins"]:
            problems.append(f"no supply pin {net}")
            continue
        pin_use, layers = abstract["pins"][net]
        if pin_use != use or layer not in layers:
            problems.append(f"{net} is USE {pin_use} on {sorted(layers)}, expected USE {use} on {layer}")

    layers = routing_layers(args.tech)
    if args.top_layer not in layers:
        sys.exit(f"handoff_lef: {args.top_layer} is no routing layer of {args.tech}")
    needed = layers[:layers.index(args.top_layer) + 1]
    open_layers = [layer for layer in needed if layer not in abstract["blocked"]]
    if open_layers:
        problems.append(f"no obstruction on {open_layers}")

    if problems:
        for problem in problems:
            print(f"handoff_lef: FAIL {args.lef}: {problem}")
        sys.exit(1)
    print(f"handoff_lef: {args.lef} {args.macro} {width:.3f} x {height:.3f} um, {len(signals)} signal pins "
          f"as in the netlist, supplies {' '.join(f'{net} on {layer}' for net, _, layer in args.supply)}, "
          f"obstructions {needed[0]} to {needed[-1]}")


if __name__ == "__main__":
    main()
