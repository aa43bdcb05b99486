#!/usr/bin/env python3
# ======================================================================
# report.py  Pattern file, fault list and coverage report
# ======================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    sys.exit(f"atpg: {message}")


def read_kernel(path):
    lines = Path(path).read_text().split("\n")
    position = 0

    def take():
        nonlocal position
        position += 1
        return lines[position - 1]

    head = take().split()
    if head[0] != "patterns":
        fail(f"{path} does not start with patterns")
    patterns = []
    for _ in range(int(head[1])):
        group, clock, pulses, test_mode, pi, load, po, unload = take().split()
        patterns.append({"group": group, "clock": None if clock == "-" else clock, "pulses": int(pulses),
                         "test_mode": None if test_mode == "-" else int(test_mode),
                         "pi": pi, "load": load, "po": po, "unload": unload})
    head = take().split()
    if head[0] != "classes":
        fail(f"{path} has no class list")
    classes = []
    for _ in range(int(head[1])):
        name, cause, pattern, black_box = take().split()
        classes.append((name, cause, int(pattern), int(black_box)))
    head = take().split()
    times = {}
    for _ in range(int(head[1])):
        name, seconds = take().split()
        times[name.replace("_", " ")] = float(seconds)
    return patterns, classes, times


def coverage(counts, total):
    detected = counts.get("DT", 0) + counts.get("DI", 0)
    testable = total - counts.get("UT", 0)
    return {"test_coverage": round(100.0 * detected / testable, 3) if testable else None,
            "fault_coverage": round(100.0 * detected / total, 3) if total else None}


def main():
    parser = argparse.ArgumentParser(description="ATPG outputs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--front-seconds", type=float, default=0.0)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((work / "design.json").read_text())
    patterns, classes, times = read_kernel(work / "kernel.txt")
    header = design["header"]
    if len(classes) != len(design["rep"]):
        fail("kernel and front end disagree on the class count")

    # Scan-cell order of the header
    order = [0] * len(header["scan_cells"])
    for flop, position in enumerate(design["cell_order"]):
        if position >= 0:
            order[position] = flop
    test_mode_pin = "test_mode" in header["inputs"]
    with open(out / "patterns.jsonl", "w") as handle:
        handle.write(json.dumps(header, separators=(",", ":")) + "\n")
        for number, pattern in enumerate(patterns):
            test_mode = pattern["test_mode"]
            if pattern["group"] == "chain":
                test_mode = 1 if test_mode_pin else None
            record = {"id": number, "group": pattern["group"], "clock": pattern["clock"],
                      "pulses": pattern["pulses"], "test_mode": test_mode, "pi": pattern["pi"],
                      "load": "".join(pattern["load"][flop] for flop in order),
                      "po": pattern["po"],
                      "unload": "".join(pattern["unload"][flop] for flop in order)}
            handle.write(json.dumps(record, separators=(",", ":")) + "\n")

    # Fault list
    sites = design["sites"]
    class_of = design["class_of"]
    rep = set(design["rep"])
    full = Counter()
    full_cause = Counter()
    with open(out / "faults.txt", "w") as handle:
        for fault, number in enumerate(class_of):
            name, cause, pattern, _ = classes[number]
            detected = name in ("DT", "DI")
            handle.write(f"{sites[fault // 2]} {fault % 2} {name} {cause if not detected else '-'} "
                         f"{1 if fault in rep else 0} {pattern if detected else '-'}\n")
            full[name] += 1
            if not detected:
                full_cause[f"{name} {cause}"] += 1
    collapsed = Counter(name for name, _, _, _ in classes)
    collapsed_cause = Counter(f"{name} {cause}" for name, cause, _, _ in classes if name not in ("DT", "DI"))

    # SRAM shadow
    shadow = []
    members = Counter(class_of)
    for number, macro in enumerate(header["macros"]):
        inside = [index for index, owner in enumerate(design["shadow"]) if owner == number]
        total = len(inside)
        full_total = sum(members[index] for index in inside)
        untestable = sum(1 for index in inside if classes[index][0] == "UT")
        black_box = sum(1 for index in inside if classes[index][3])
        ram = sum(1 for index in inside if classes[index][0] in ("DT", "DI"))
        testable = total - untestable
        shadow.append({"inst": macro["inst"], "cell": macro["cell"], "faults_collapsed": total,
                       "faults_full": full_total,
                       "test_coverage_black_box": round(100.0 * black_box / testable, 3) if testable else None,
                       "test_coverage_ram": round(100.0 * ram / testable, 3) if testable else None})

    # Faults left undetected, by cause, by the logic behind them and by SRAM
    remaining = Counter()
    for number, (name, cause, _, _) in enumerate(classes):
        if name in ("DT", "DI", "UT"):
            continue
        site = sites[design["rep"][number] // 2]
        path = site.rsplit("/", 1)[0]
        level = re.sub(r"^u_part\d+/", "u_part*/", path)
        head, _, tail = level.rpartition("/")
        logic = re.split(r"[.\[]", tail)[0]
        if not tail.startswith("u_") and not tail.startswith("g_"):
            logic = "unnamed"
        logic = f"{head}/{logic}" if head else logic
        owner = design["shadow"][number]
        sram = header["macros"][owner]["inst"] if owner >= 0 else "-"
        sram = re.sub(r"^u_part\d+/", "u_part*/", sram)
        remaining[(f"{name} {cause}", logic, sram)] += 1

    # Clamp enables: the faults of each clamp_near path and where they are detected
    clamps = []
    for path, members in sorted(design.get("clamps", {}).items()):
        found = Counter()
        for fault in members:
            name, cause, pattern, _ = classes[class_of[fault]]
            found[patterns[pattern]["group"] if name in ("DT", "DI") else f"{name} {cause}"] += 1
        clamps.append({"flop": path, "faults_full": len(members), **dict(sorted(found.items()))})

    groups = Counter(pattern["group"] for pattern in patterns)
    longest = max(chain["length"] for chain in header["chains"])
    shift_cycles = (len(patterns) + 1) * longest
    capture_cycles = sum(pattern["pulses"] for pattern in patterns)
    times = {"front end": arguments.front_seconds, **times}
    report = {
        "set": header["set"],
        "top": header["top"],
        "faults": {"full": len(class_of), "collapsed": len(classes)},
        "classes_full": dict(sorted(full.items())),
        "classes_collapsed": dict(sorted(collapsed.items())),
        "causes_full": dict(sorted(full_cause.items())),
        "causes_collapsed": dict(sorted(collapsed_cause.items())),
        "coverage_full": coverage(full, len(class_of)),
        "coverage_collapsed": coverage(collapsed, len(classes)),
        "patterns": {"total": len(patterns), **dict(sorted(groups.items()))},
        "longest_chain": longest,
        "shift_cycles": shift_cycles,
        "capture_cycles": capture_cycles,
        "test_time_ms": round((shift_cycles + capture_cycles) * 1e-5, 6),
        "run_time_s": {name: round(seconds, 1) for name, seconds in times.items()},
        "sram_shadow": shadow,
        "clamp_enables": clamps,
        "remaining_collapsed": [{"class": key[0], "logic": key[1], "sram": key[2], "faults": count}
                                for key, count in remaining.most_common()],
    }
    (out / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"atpg: {header['set']}: test coverage {report['coverage_collapsed']['test_coverage']} % collapsed, "
          f"{report['coverage_full']['test_coverage']} % full, {len(patterns)} patterns")


if __name__ == "__main__":
    main()
