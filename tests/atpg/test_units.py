# ======================================================================
# test_units.py  Faults left AU or ND, put to the units behind them
# ======================================================================

import json
import subprocess
import sys

from test_classes import ROOT, CASES, environment

NETLIST = CASES / "units.v"
EXPECTED = {
    "u_a": {"AU scan_en_held_0": 1, "ND aborted": 1},
    "u_b": {"AU scan_en_held_0": 1, "ND sram_sequence": 1},
    "ports": {"AU scan_en_held_0": 1, "ND aborted": 1},
    "unloaded": {"ND aborted": 1},
    "spares": {"AU non-scan_flop": 1},
}


def run(faults, name):
    _, libraries, work = environment()
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"units_{name}.json"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "fault_units.py"), "--faults", str(faults),
                             "--top", "unit_top", "--netlist", str(NETLIST), "--liberty", *libraries,
                             "--out", str(out)], capture_output=True, text=True)
    return result, out


def test_units():
    result, out = run(CASES / "units_faults.txt", "good")
    assert result.returncode == 0, result.stderr
    report = json.loads(out.read_text())
    assert report["units"] == EXPECTED
    assert report["collapsed_au_nd"] == 8


def test_site_off_the_netlist_fails():
    result, _ = run(CASES / "units_faults_bad_site.txt", "bad_site")
    assert result.returncode != 0
    assert "site _9_/Y is on no cell" in result.stderr


def test_short_line_fails(tmp_path):
    bad = tmp_path / "faults.txt"
    bad.write_text("_1_/Y 0 ND aborted 1\n")
    result, _ = run(bad, "short_line")
    assert result.returncode != 0
    assert "has 5 fields, not 6" in result.stderr
