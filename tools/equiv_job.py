#!/usr/bin/env python3
# ======================================================================
# equiv_job.py  Candidate netlist and job file for eqcheck
# ======================================================================

import argparse
import re
import sys


def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv_job: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port's net stays as a plain wire, so its driver still has a load.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"equiv_job: no single output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def pairs(items):
    values = []
    for item in items:
        name, value = item.split("=")
        values.append(f"'{name}': {value}")
    return "{" + ", ".join(values) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--reset", nargs="*", default=[])
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--hints", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    # Candidate
    with open(args.netlist) as source:
        text = source.read()
    with open(args.candidate, "w") as candidate:
        candidate.write(remove_outputs(text, args.top, args.remove_port))

    # Job
    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.candidate, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if args.reset:
        lines += [f"reset: {pairs(args.reset)}", f"reset_cycles: {args.reset_cycles}"]
    if args.constant:
        lines.append(f"constants: {pairs(args.constant)}")
    lines += [
        f"hints: {quoted([args.hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
