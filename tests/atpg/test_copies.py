# ======================================================================
# test_copies.py  Cube bits repeated in the copies of one partition
# ======================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

from test_classes import ROOT, CASES, environment

sys.path.insert(0, str(ROOT / "atpg"))
from seeds import partition_drivers, write_copies  # noqa: E402

NETLIST = CASES / "copies.v"
WIDE = ("u_part0/u_wide/Y", "u_part1/u_wide/Y")


def front_end(out):
    _, libraries, _ = environment()
    model = out / "work"
    model.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(ROOT / "atpg" / "frontend.py"), "--set", "case", "--top", "unit_top",
                    "--netlist", str(NETLIST), "--liberty", *libraries, "--out", str(model)],
                   check=True, stdout=subprocess.DEVNULL)
    return model


def kernel(model, options, check=True):
    kernel_path, _, _ = environment()
    # No random patterns and one target per lane in a wave, so that each
    # wave's patterns are simulated before the next copy's faults are
    # targeted, as in the top's waves of thousands.
    return subprocess.run([kernel_path, "--model", str(model / "model.txt"), "--out", str(model / "kernel.txt"),
                           "--threads", "2", "--random-batches", "0", "--lane-targets", "1", *options],
                          check=check, capture_output=True, text=True)


def run(copies):
    _, _, work = environment()
    out = work / f"copies_{'on' if copies else 'off'}"
    model = front_end(out)
    options = []
    if copies:
        write_copies(json.loads((model / "design.json").read_text()), model / "copies.txt")
        options = ["--copies", str(model / "copies.txt")]
    kernel(model, options)
    subprocess.run([sys.executable, str(ROOT / "atpg" / "report.py"), "--work", str(model), "--out", str(out)],
                   check=True, stdout=subprocess.DEVNULL)
    faults = {}
    for line in (out / "faults.txt").read_text().split("\n"):
        if line:
            site, value, name, _, _, pattern = line.split()
            faults[(site, int(value))] = (name, pattern)
    count = len((out / "patterns.jsonl").read_text().strip().split("\n")) - 1
    return faults, count, model


@pytest.fixture(scope="module")
def with_copies():
    return run(True)


@pytest.fixture(scope="module")
def without_copies():
    return run(False)


def test_copy_groups(with_copies):
    _, _, model = with_copies
    design = json.loads((model / "design.json").read_text())
    groups = [int(line) for line in (model / "copies.txt").read_text().split()]
    header = design["header"]
    inputs = header["inputs"]
    assert len(groups) == len(inputs) + len(design["cell_order"])
    by_input = dict(zip(inputs, groups))
    assert by_input["core0_en"] == by_input["core1_en"] >= 0
    assert by_input["clk_core"] == by_input["scan_en"] == -1
    cells = {header["scan_cells"][slot]["inst"]: group
             for slot, group in zip(design["cell_order"], groups[len(inputs):]) if slot >= 0}
    for number in range(25):
        assert cells[f"u_part0/u_f{number}"] == cells[f"u_part1/u_f{number}"] >= 0
    assert len({cells[f"u_part0/u_f{number}"] for number in range(25)}) == 25


def test_one_pattern_shows_both_copies(with_copies):
    faults, _, _ = with_copies
    first, second = (faults[(site, 0)] for site in WIDE)
    assert first[0] == second[0] == "DT"
    assert first[1] == second[1]


# Without the copy groups the same assertion fails, so it does not hold
# by default, and the set needs more patterns.
def test_without_copies_each_copy_needs_its_own(without_copies, with_copies):
    faults, count, _ = without_copies
    first, second = (faults[(site, 0)] for site in WIDE)
    assert first[0] == second[0] == "DT"
    assert first[1] != second[1]
    assert count > with_copies[1]


@pytest.mark.parametrize("change", ["short", "long"])
def test_copies_file_must_match(with_copies, change):
    _, _, model = with_copies
    lines = (model / "copies.txt").read_text().split("\n")
    lines = [line for line in lines if line]
    bad = model / f"copies_{change}.txt"
    bad.write_text("\n".join(lines[:-1] if change == "short" else lines + ["0"]) + "\n")
    result = kernel(model, ["--copies", str(bad)], check=False)
    assert result.returncode != 0
    assert "copies file is " + change in result.stderr


# The partition inputs that a top input drives through buffers and
# inverters alone: both en pins (one through an inverter pair) and the
# first copy's si; the second copy's si comes from the first copy.
def test_partition_drivers(with_copies):
    _, _, model = with_copies
    design = json.loads((model / "design.json").read_text())
    inputs = design["header"]["inputs"]
    part_inputs = ["clk_core", "scan_en", "en", "si"]
    driven = partition_drivers([str(NETLIST)], design, part_inputs)
    named = sorted((part_inputs[bit], kind, inputs[number], invert) for bit, kind, number, invert in driven)
    assert named == sorted([
        ("clk_core", "input", "clk_core", 0), ("clk_core", "input", "clk_core", 0),
        ("scan_en", "input", "scan_en", 0), ("scan_en", "input", "scan_en", 0),
        ("en", "input", "core0_en", 0), ("en", "input", "core1_en", 0),
        ("si", "input", "scan_in[0]", 0)])
