#!/usr/bin/env python3
# ======================================================================
# test_program.py  Test program notes and coverage reports of the patterns
# ======================================================================

import argparse
import json
import sys
from pathlib import Path

SHIFT_MHZ = 100
SETS = {
    "top": "flat top, functional ports wrapped",
    "top_unwrapped": "flat top, functional inputs unknown, no output strobed",
    "part": "partition alone, its own ports",
}
GROUPS = ("chain", "capture", "tm0", "ramseq")
CLASSES = ("DT", "DI", "UT", "AU", "ND")


def fail(message):
    sys.exit(f"test_program: {message}")


def number(value):
    return f"{value:,}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# ======================================================================
# Inputs
# ======================================================================

def read_set(folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    patterns_path = folder / "patterns.jsonl"
    for path in (report_path, patterns_path):
        if not path.is_file():
            fail(f"{path} is missing")
    report = json.loads(report_path.read_text())
    with open(patterns_path) as patterns:
        header = json.loads(patterns.readline())
        groups = {}
        count = 0
        for line in patterns:
            if not line.strip():
                continue
            pattern = json.loads(line)
            groups[pattern["group"]] = groups.get(pattern["group"], 0) + 1
            count += 1
    for key in ("set", "faults", "classes_full", "classes_collapsed", "causes_full", "causes_collapsed",
                "coverage_full", "coverage_collapsed", "patterns", "longest_chain", "test_time_ms"):
        if key not in report:
            fail(f"{report_path} has no '{key}'")
    if report["patterns"].get("total") != count:
        fail(f"{report_path} counts {report['patterns'].get('total')} patterns, {patterns_path} holds {count}")
    unknown = set(groups) - set(GROUPS)
    if unknown:
        fail(f"{patterns_path} has unknown groups {sorted(unknown)}")
    return report, header, groups


# ======================================================================
# Coverage report
# ======================================================================

def coverage_lines(report, header, groups, units=None):
    name = report["set"]
    lines = [f"Stuck-at coverage, set {name}", "=" * len(f"Stuck-at coverage, set {name}"), ""]
    lines.append(f"Set {name} is the {SETS.get(name, name)}. Netlists and their MD5 sums:")
    lines.append("")
    for path, digest in sorted(header.get("netlist_md5", {}).items()):
        lines.append(f"- ``{path}`` {digest}")
    lines.append("")
    lines.append("Coverage on the collapsed and full fault lists is given below.")
    lines.append("")
    rows = []
    for label, key in (("test coverage (%)", "test_coverage"), ("fault coverage (%)", "fault_coverage")):
        rows.append((label, f"{report['coverage_collapsed'][key]:.2f}", f"{report['coverage_full'][key]:.2f}"))
    rows.append(("faults", number(report["faults"]["collapsed"]), number(report["faults"]["full"])))
    lines += table(("Figure", "Collapsed", "Full"), rows)
    lines.append("")
    lines.append("Each class is split by its cause below.")
    lines.append("")
    rows = []
    causes = sorted(set(report["causes_collapsed"]) | set(report["causes_full"]))
    for cls in CLASSES:
        rows.append((cls, "all", number(report["classes_collapsed"].get(cls, 0)),
                     number(report["classes_full"].get(cls, 0))))
        for cause in causes:
            if cause.split(" ", 1)[0] == cls and " " in cause:
                rows.append(("", cause.split(" ", 1)[1], number(report["causes_collapsed"].get(cause, 0)),
                             number(report["causes_full"].get(cause, 0))))
    lines += table(("Class", "Cause", "Collapsed", "Full"), rows)
    lines.append("")
    lines.append("The patterns of each group, and the test time at "
                 f"{SHIFT_MHZ} MHz, are listed below.")
    lines.append("")
    rows = [(group, number(groups.get(group, 0))) for group in GROUPS if groups.get(group)]
    rows.append(("all", number(sum(groups.values()))))
    rows.append(("longest chain (cycles)", number(report["longest_chain"])))
    rows.append(("test time (ms)", f"{report['test_time_ms']:.1f}"))
    lines += table(("Group", "Patterns"), rows)
    shadow = report.get("sram_shadow") or []
    if shadow:
        lines.append("")
        lines.append("The faults in each SRAM's shadow and their test coverage with the SRAM as a black box and "
                     "as the RAM of its simulation model are listed below (instances of the partition).")
        lines.append("")
        rows = []
        for macro in shadow:
            rows.append((f"``{macro['inst']}``", macro["cell"], number(macro["faults_collapsed"]),
                         f"{macro['test_coverage_black_box']:.1f}", f"{macro['test_coverage_ram']:.1f}"))
        lines += table(("Macro", "Cell", "Faults", "Black box (%)", "RAM (%)"), rows)
    if "remaining_collapsed" not in report:
        fail(f"report of set {name} has no 'remaining_collapsed'")
    if units is None:
        fail(f"set {name}: no unit listing of its faults left")
    au_nd = sum(count for cls, count in report["causes_collapsed"].items() if cls.split()[0] in ("AU", "ND"))
    if units.get("collapsed_au_nd") != au_nd:
        fail(f"set {name}: the unit listing holds {units.get('collapsed_au_nd')} AU and ND faults, "
             f"the report {au_nd}")
    causes = sorted({cause for counts in units["units"].values() for cause in counts})
    lines.append("")
    lines.append("The collapsed faults left AU or ND are listed below by the unit behind them and by cause. "
                 "A named cell belongs to the unit that starts its name, an unnamed gate or buffer to the unit "
                 "of most of the cells it drives, and one that drives only output ports to ``ports``. "
                 "``u_part*`` stands for all eight partitions in the top sets.")
    lines.append("")
    rows = []
    for unit, counts in sorted(units["units"].items(), key=lambda entry: (-sum(entry[1].values()), entry[0])):
        rows.append((f"``{unit}``", *(number(counts.get(cause, 0)) for cause in causes),
                     number(sum(counts.values()))))
    rows.append(("all", *(number(sum(counts.get(cause, 0) for counts in units["units"].values()))
                          for cause in causes), number(au_nd)))
    lines += table(("Unit", *causes, "All"), rows)
    shadows = {}
    for item in report["remaining_collapsed"]:
        shadows.setdefault(item["sram"], {})
        shadows[item["sram"]][item["class"]] = shadows[item["sram"]].get(item["class"], 0) + item["faults"]
    causes = sorted({cause for counts in shadows.values() for cause in counts})
    lines.append("")
    lines.append("The same faults by the SRAM whose shadow holds them (``-`` outside every shadow):")
    lines.append("")
    rows = []
    for sram, counts in sorted(shadows.items(), key=lambda entry: (entry[0] == "-", entry[0])):
        rows.append((f"``{sram}``" if sram != "-" else "-", *(number(counts.get(cause, 0)) for cause in causes),
                     number(sum(counts.values()))))
    lines += table(("SRAM shadow", *causes, "All"), rows)
    return lines


# ======================================================================
# Test program notes
# ======================================================================

def notes_lines(sets):
    lines = ["Clamper-DCU stuck-at test program", "=" * 33, ""]
    lines += [
        "The DCU is tested through its scan chains at 100 MHz. Every pattern loads all chains with",
        "``scan_en`` and ``test_mode`` at 1, stops the clocks for a dead cycle, captures with ``scan_en``",
        "at 0, stops the clocks again and unloads, overlapped with the next load. The first pattern of",
        "each set is the chain test, which shifts 0011 repeated through every chain with no capture.",
        "",
    ]
    lines += table(("Step", "scan_en", "test_mode", "Clocks"), [
        ("load and unload", "1", "1", "both at 10 ns, one cycle a chain bit"),
        ("dead cycle", "changes", "changes", "stopped low"),
        ("capture, groups capture and ramseq", "0", "1", "one pulse of one clock, ramseq up to three clk_core"),
        ("capture, group tm0", "0", "0", "one pulse of one clock"),
    ])
    lines.append("")
    lines += [
        "Inputs are applied and outputs strobed before the first capture pulse. ``clk_core`` and",
        "``clk_reg`` never pulse in the same capture. The chip must drive ``scan_en``, ``test_mode``,",
        "both clocks and every ``scan_in`` bit, strobe every ``scan_out`` bit, and keep VDD_CL on, since",
        "``test_mode`` opens the clamps. Without boundary wrappers the chip must also hold ``rst_core_n``",
        "and ``rst_reg_n`` high through the test.",
        "",
    ]
    top = sets.get("top") or next(iter(sets.values()))
    header = top[1]
    lines.append(f"The chains of set {top[0]['set']} are listed below.")
    lines.append("")
    rows = [(chain["scan_in"], chain["scan_out"], chain["clock"], number(chain["length"])) for chain in header["chains"]]
    lines += table(("scan_in", "scan_out", "Clock", "Flops"), rows)
    lines.append("")
    lines.append("Each pattern set is summarized below.")
    lines.append("")
    rows = []
    for name, (report, header, groups) in sets.items():
        rows.append((name, SETS.get(name, name), number(report["patterns"]["total"]),
                     number(report["longest_chain"]), f"{report['test_time_ms']:.1f}",
                     f"{report['coverage_collapsed']['test_coverage']:.2f}",
                     f"{report['coverage_collapsed']['fault_coverage']:.2f}"))
    lines += table(("Set", "Port assumption", "Patterns", "Shift cycles", "Test time (ms)",
                    "Test coverage (%)", "Fault coverage (%)"), rows)
    lines.append("")
    lines += [
        "Coverage counts the collapsed stuck-at list. Classes: DT detected by a capture pattern, DI",
        "detected by the chain test, UT untestable by structure, AU untestable under the test",
        "constraints, ND not detected. Test coverage is (DT + DI) / (all - UT).",
    ]
    return lines


# ======================================================================
# Read-back
# ======================================================================

def check(path, sets):
    text = Path(path).read_text()
    expected = "\n".join(notes_lines(sets)) + "\n"
    if text != expected:
        for number_line, (seen, wanted) in enumerate(zip(text.splitlines(), expected.splitlines()), 1):
            if seen != wanted:
                fail(f"{path} line {number_line} differs from the pattern sets: '{seen}'")
        fail(f"{path} differs in length from the notes of the pattern sets")


def main():
    parser = argparse.ArgumentParser(description="Test program notes and coverage reports")
    parser.add_argument("command", choices=("notes", "coverage", "check"))
    parser.add_argument("--set", action="append", default=[], metavar="DIR", help="an ATPG output folder")
    parser.add_argument("--units", help="coverage: the faults left by unit, from scripts/fault_units.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.set:
        fail("no --set given")

    sets = {}
    for folder in args.set:
        report, header, groups = read_set(folder)
        sets[report["set"]] = (report, header, groups)

    if args.command == "coverage":
        if len(sets) != 1:
            fail("coverage takes one --set")
        if not args.units or not Path(args.units).is_file():
            fail(f"coverage needs --units, the faults left by unit ({args.units} is missing)")
        lines = coverage_lines(*next(iter(sets.values())), units=json.loads(Path(args.units).read_text()))
    elif args.command == "notes":
        lines = notes_lines(sets)
    else:
        check(args.out, sets)
        print(f"test_program: {args.out} agrees with {', '.join(sets)}")
        return
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"test_program: wrote {args.out}")


if __name__ == "__main__":
    main()
