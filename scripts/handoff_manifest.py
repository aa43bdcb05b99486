#!/usr/bin/env python3
# ======================================================================
# handoff_manifest.py  MANIFEST of the hand-off folder, and its check
# ======================================================================

import argparse
import hashlib
import json
import os
import sys

ORDER = ["GDS", "black-boxes", "LEF", "Liberty", "netlist", "SPEF", "SDC", "UPF", "IR-map", "off-state", "spares", "test"]

# Views that only some releases hand off; the check asks for them by name
OPTIONAL = {"spares", "test"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def signoff_inputs(report, layouts):
    """Verdict of a sign-off run, and whether it judged these layout files."""
    with open(report) as handle:
        data = json.load(handle)
    problems = []
    for name, expected in sorted(data.get("inputs", {}).items()):
        for prefix, folder in layouts.items():
            if not name.startswith(prefix + "/"):
                continue
            local = os.path.join(folder, name[len(prefix) + 1:])
            if not os.path.exists(local):
                problems.append(f"{local} is missing, the sign-off run read {name}")
            elif digest(local) != expected:
                problems.append(f"{local} differs from the {name} that the sign-off run read")
    return data.get("verdict", "none"), problems


def write(args):
    rows = []
    for name in sorted(os.listdir(args.rows)):
        with open(os.path.join(args.rows, name)) as handle:
            view, path, source = handle.read().rstrip("\n").split("\t")
        if view not in ORDER:
            sys.exit(f"handoff_manifest: unknown view {view} in {name}")
        rows.append((ORDER.index(view), path, view, source))
    rows.sort()

    layouts = dict(pair.split("=", 1) for pair in args.layout)
    lines = ["Clamper-DCU hand-off views", "", "Inputs", ""]
    for name, folder in layouts.items():
        lines.append(f"  {'layout ' + os.path.basename(name):<20} {folder}")
    problems = []
    for label, folder in [("partition sign-off", args.part_signoff), ("top sign-off", args.top_signoff)]:
        verdict, found = signoff_inputs(os.path.join(folder, "report.json"), layouts)
        problems += found
        lines.append(f"  {label:<20} {folder} (verdict {verdict}, read the layout files above)")
    lines += ["", f"{'view':<12} {'file':<32} {'bytes':>11}  {'sha256':<64}  source"]
    for _, path, view, source in rows:
        full = os.path.join(args.dir, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            problems.append(f"{full} is missing or empty")
            continue
        lines.append(f"{view:<12} {path:<32} {os.path.getsize(full):>11}  {digest(full)}  {source}")
    if args.note:
        lines += ["", "Notes", ""] + [f"  {note}" for note in args.note]

    listed = {path for _, path, _, _ in rows}
    for root, _, files in os.walk(args.dir):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), args.dir)
            if path != "MANIFEST" and path not in listed:
                problems.append(f"{path} is in the folder but in no manifest row")
    if problems:
        for problem in problems:
            print(f"handoff_manifest: FAIL {problem}")
        sys.exit(1)
    with open(os.path.join(args.dir, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} views listed in {os.path.join(args.dir, 'MANIFEST')}")


def check(args):
    path = os.path.join(args.dir, "MANIFEST")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"handoff_manifest: FAIL cannot read {path}: {error.strerror}")
    rows = [line.split() for line in lines if line.split() and line.split()[0] in ORDER]
    kinds = {row[0] for row in rows}
    wanted = [kind for kind in ORDER if kind not in OPTIONAL or kind in args.need]
    problems = [f"no {kind} view" for kind in wanted if kind not in kinds]
    for row in rows:
        view, name, size, sha = row[:4]
        full = os.path.join(args.dir, name)
        if not os.path.isfile(full):
            problems.append(f"{view} {name} is missing")
        elif os.path.getsize(full) != int(size) or digest(full) != sha:
            problems.append(f"{view} {name} differs from its MANIFEST row")
    if problems:
        for problem in problems:
            print(f"handoff_manifest: FAIL {problem}")
        sys.exit(1)
    print(f"handoff_manifest: {len(rows)} views of {len(kinds)} kinds present as listed")


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the hand-off MANIFEST")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("dir")
    writer.add_argument("--rows", required=True, help="folder of one-line rows: view, file, source")
    writer.add_argument("--layout", action="append", required=True, metavar="NAME=FOLDER",
                        help="layout folder that stands for NAME (build/dcu_part, build/dcu_top) in sign-off inputs")
    writer.add_argument("--part-signoff", required=True)
    writer.add_argument("--top-signoff", required=True)
    writer.add_argument("--note", action="append", default=[])
    checker = commands.add_parser("check")
    checker.add_argument("dir")
    checker.add_argument("--need", action="append", default=[], choices=sorted(OPTIONAL),
                         help="an optional view that this hand-off must hold")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
