import subprocess
import sys
from pathlib import Path

CASES = Path(__file__).parent / "cases" / "eco"
SCRIPT = Path(__file__).parent.parent / "scripts" / "eco_cones.py"


def run(old, new, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--old", str(old), "--new", str(new),
                           "--liberty", str(CASES / "cells.lib"), "--out", str(out)],
                          capture_output=True, text=True)


def test_changed_added_and_replaced_registers(tmp_path):
    result = run(CASES / "old.v", CASES / "new.v", tmp_path / "patch.tcl")
    assert result.returncode == 0, result.stderr
    assert "targets 1: r1$_DFF_PP0_/D" in result.stdout
    assert "registers added 1: r3$_DFF_PP0_" in result.stdout
    assert "r2$_DFF_PP1_ by r2$_DFF_PP0_" in result.stdout
    patch = (tmp_path / "patch.tcl").read_text()
    assert "master nor2" in patch and "master nand2" in patch
    assert "master buf" not in patch


def test_same_netlist_has_no_targets(tmp_path):
    result = run(CASES / "old.v", CASES / "old.v", tmp_path / "patch.tcl")
    assert result.returncode == 0, result.stderr
    assert "targets 0" in result.stdout and "cone cells 0" in result.stdout


def test_removed_register_is_refused(tmp_path):
    result = run(CASES / "new.v", CASES / "old.v", tmp_path / "patch.tcl")
    assert result.returncode != 0
    assert "gone from the new netlist" in result.stderr
