#!/usr/bin/env python3
# ======================================================================
# context_sdc.py  Port budgets of an ECO partition from its top
# ======================================================================

"""Write the set_input_delay and set_output_delay lines that hold an ECO
partition to the times its released copy meets inside the top.

The context file (scripts/context_budget.tcl) gives, for each signal pin,
the latest input arrival or the earliest output required time counted
from the partition's mean register clock, as an output delay. A pin gets
a line only where that time, with the margin, is later than the budget
of the sign-off configuration, so the flow is never given an easier
budget than the specification's."""

import argparse
import fnmatch
import sys
import tomllib


def budgets(config):
    with open(config, "rb") as handle:
        ports = tomllib.load(handle).get("timing", {}).get("port", [])
    if not ports:
        sys.exit(f"{config}: no [[timing.port]] budgets")
    return ports


def budget_of(ports, name, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for port in ports:
        if key in port and fnmatch.fnmatchcase(name, port["name"]):
            return 1000.0 * port[key][1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("context", help="pin times from scripts/context_budget.tcl")
    parser.add_argument("config", help="sign-off configuration with the partition's port budgets")
    parser.add_argument("--margin", type=float, required=True, help="ps added to each context time")
    parser.add_argument("--sdc", required=True, help="SDC lines to write")
    args = parser.parse_args()

    ports = budgets(args.config)
    lines = []
    seen = 0
    with open(args.context) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("input", "output"):
                sys.exit(f"{args.context}:{number}: unparsed line '{line.strip()}'")
            direction, name, time, where = fields[0], fields[1], float(fields[2]), fields[3]
            seen += 1
            spec = budget_of(ports, name, direction)
            if spec is None:
                sys.exit(f"{args.context}:{number}: no {direction} budget for {name} in {args.config}")
            wanted = time + args.margin
            if wanted <= spec:
                continue
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            lines.append(f"{command} {{*}}$outside -max {wanted:.1f} [get_ports {{{name}}}]"
                         f"  ;# {where}, budget {spec:.0f}")
    if seen == 0:
        sys.exit(f"{args.context}: no pin times")
    with open(args.sdc, "w") as handle:
        handle.write("\n# Budgets of the released partition's context in the top\n")
        handle.write("\n".join(lines) + "\n")
    print(f"context_sdc: {len(lines)} of {seen} pins tightened by the top's context")
    return 0


if __name__ == "__main__":
    sys.exit(main())
