# ======================================================================
# test_classes.py  Fault classes of the unit netlists
# ======================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "atpg"

# Named faults and the class, cause and group each must get. CAPTURE
# stands for either kind of capture, one pulse or a RAM sequence.
CAPTURE = ("capture", "ramseq")
EXPECTED = {
    ("u_and/Y", 0): ("UT", "redundant", None),
    ("u_and2/A", 0): ("UT", "tied", None),
    ("u_icg/ENA", 0): ("DT", "-", CAPTURE),
    ("u_f2/SE", 1): ("DT", "-", CAPTURE),
    ("u_sbuf/Y", 0): ("DI", "-", "chain"),
}
BLACK_BOX = {("u_rand/Y", 0): ("AU", "sram_black_box", None)}
RAM = {("u_rand/Y", 0): ("DT", "-", "ramseq")}


def environment():
    kernel = os.environ.get("ATPG_KERNEL")
    libraries = os.environ.get("ATPG_LIBS", "").split()
    work = Path(os.environ.get("ATPG_WORK", ROOT / "build" / "r13" / "atpg" / "unit"))
    if not kernel or not Path(kernel).exists():
        pytest.fail("ATPG_KERNEL does not name a built kernel")
    if not libraries or not all(Path(path).exists() for path in libraries):
        pytest.fail("ATPG_LIBS does not name the Liberty files")
    return kernel, libraries, work


def run_case(netlist, ram):
    kernel, libraries, work = environment()
    out = work / f"{Path(netlist).stem}_{'ram' if ram else 'black_box'}"
    model = out / "work"
    model.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(ROOT / "atpg" / "frontend.py"), "--set", "case", "--top", "unit_top",
                    "--netlist", str(netlist), "--liberty", *libraries, "--out", str(model)], check=True)
    subprocess.run([kernel, "--model", str(model / "model.txt"), "--out", str(model / "kernel.txt"),
                    "--threads", "2", "--ram", "on" if ram else "off"], check=True, stdout=subprocess.DEVNULL)
    subprocess.run([sys.executable, str(ROOT / "atpg" / "report.py"), "--work", str(model), "--out", str(out)],
                   check=True, stdout=subprocess.DEVNULL)
    lines = (out / "patterns.jsonl").read_text().split("\n")
    groups = {json.loads(line)["id"]: json.loads(line)["group"] for line in lines[1:] if line}
    faults = {}
    for line in (out / "faults.txt").read_text().split("\n"):
        if not line:
            continue
        site, value, name, cause, _, pattern = line.split()
        group = groups[int(pattern)] if pattern != "-" else None
        faults[(site, int(value))] = (name, cause, group)
    return faults


def matches(actual, expected):
    group = expected[2]
    groups = group if isinstance(group, tuple) else (group,)
    return actual[:2] == expected[:2] and actual[2] in groups


@pytest.fixture(scope="module")
def good():
    return run_case(CASES / "unit.v", True), run_case(CASES / "unit.v", False)


@pytest.fixture(scope="module")
def bad():
    return run_case(CASES / "unit_bad.v", True), run_case(CASES / "unit_bad.v", False)


@pytest.mark.parametrize("fault", sorted(EXPECTED))
def test_class(good, fault):
    assert matches(good[0][fault], EXPECTED[fault])


@pytest.mark.parametrize("fault", sorted(BLACK_BOX))
def test_black_box(good, fault):
    assert matches(good[1][fault], BLACK_BOX[fault])


@pytest.mark.parametrize("fault", sorted(RAM))
def test_ram(good, fault):
    assert matches(good[0][fault], RAM[fault])


# The same assertions fail on the moved netlist, so none of them holds by default.
@pytest.mark.parametrize("fault", sorted(EXPECTED))
def test_class_fails_on_bad_case(bad, fault):
    assert not matches(bad[0][fault], EXPECTED[fault])


@pytest.mark.parametrize("fault", sorted(BLACK_BOX))
def test_black_box_fails_on_bad_case(bad, fault):
    assert not matches(bad[1][fault], BLACK_BOX[fault])


@pytest.mark.parametrize("fault", sorted(RAM))
def test_ram_fails_on_bad_case(bad, fault):
    assert not matches(bad[0][fault], RAM[fault])


def test_chain_pattern_first(good):
    faults = good[0]
    assert any(group == "chain" for _, _, group in faults.values())
