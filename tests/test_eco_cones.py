import subprocess
import sys
from pathlib import Path

CASES = Path(__file__).parent / "cases" / "eco"
SCRIPT = Path(__file__).parent.parent / "scripts" / "eco_cones.py"


def run(old, new, out, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--old", str(old), "--new", str(new),
                           "--liberty", str(CASES / "cells.lib"), "--out", str(out), *extra],
                          capture_output=True, text=True)


def test_changed_added_and_replaced_registers(tmp_path):
    result = run(CASES / "old.v", CASES / "new.v", tmp_path / "patch.tcl")
    assert result.returncode == 0, result.stderr
    assert "targets 1: r1$_DFF_PP0_/D" in result.stdout
    assert "registers added 2: r3$_DFF_PP0_, r4$_DFF_PP0_" in result.stdout
    assert "r2$_DFF_PP1_ by r2$_DFF_PP0_" in result.stdout
    patch = (tmp_path / "patch.tcl").read_text()
    assert "master nor2" in patch and "master nand2" in patch
    assert "cone cells 7, 0 nets taken" in result.stdout


def test_nets_of_the_layout_are_taken(tmp_path):
    result = run(CASES / "old.v", CASES / "new.v", tmp_path / "patch.tcl", "--layout", str(CASES / "old.v"))
    assert result.returncode == 0, result.stderr
    assert "cone cells 6, 2 nets taken" in result.stdout
    assert "old_net n1" in (tmp_path / "patch.tcl").read_text()


def test_same_netlist_has_no_targets(tmp_path):
    result = run(CASES / "old.v", CASES / "old.v", tmp_path / "patch.tcl")
    assert result.returncode == 0, result.stderr
    assert "targets 0" in result.stdout and "cone cells 0" in result.stdout


def test_removed_register_is_refused(tmp_path):
    result = run(CASES / "new.v", CASES / "old.v", tmp_path / "patch.tcl")
    assert result.returncode != 0
    assert "gone from the new netlist" in result.stderr
