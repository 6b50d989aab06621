import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "gating_estimate"


def run_estimate(tmp_path, activity="activity.tcl", clock_zero=None, workload_mw="0.1"):
    groups = tmp_path / "groups.tsv"
    command = [
        sys.executable, str(ROOT / "scripts" / "gating_estimate.py"),
        "--netlist", str(CASE / "netlist.v"),
        "--activity", str(CASE / activity),
        "--power", str(CASE / "instances.tsv"),
        "--clock-zero", str(clock_zero or CASE / "clock_zero.tsv"),
        "--liberty", str(CASE / "cells.lib"),
        "--workload-mw", workload_mw,
        "--groups", str(groups),
    ]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    rows = {}
    if groups.exists():
        rows = {row["group"]: row for row in csv.DictReader(groups.open(), delimiter="\t")}
    return result, rows


def test_saving_of_a_rarely_written_entry(tmp_path):
    result, rows = run_estimate(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    entry = rows["u_core.u_recip.row_buffer[0]"]
    assert entry["n"] == "4"
    assert entry["enable"] == "write0"
    assert float(entry["p_enable"]) == 0.25
    assert float(entry["rate_gated"]) == 0.5

    # 0.75 x (4 x 3 uW flop clock + 4 x 1 uW leaf share) + 4 x 20 nW hold cells - 6 uW gate
    assert abs(float(entry["saving"]) - 6.08e-6) < 1e-11
    assert abs(float(entry["area_saving"]) - 30.0) < 1e-9
    assert "behind u_core.u_cg_recip" in result.stdout


def test_busy_entry_does_not_pay(tmp_path):
    result, rows = run_estimate(tmp_path)
    busy = rows["u_core.u_recip.row_buffer[1]"]
    assert float(busy["p_enable"]) == 0.95
    assert abs(float(busy["rate_gated"]) - 1.9) < 1e-12
    assert abs(float(busy["saving"]) + 5.12e-6) < 1e-11
    assert "groups that pay: 1 of 2 (4 flops)" in result.stdout


def test_port_registers_and_missing_enables_are_listed_apart(tmp_path):
    result, rows = run_estimate(tmp_path)
    assert rows["u_reg_port.shadow_mask"]["note"].startswith("port register")
    assert rows["u_core.u_recip.pend_rm"]["p_enable"] == ""
    assert rows["u_core.u_recip.pend_rm"]["reason"] == "no hold multiplexer"
    assert "u_core.u_recip.pend_rm n=2 no hold multiplexer" in result.stdout


def test_decision_follows_the_bar(tmp_path):
    result, _ = run_estimate(tmp_path)
    assert "expected saving: 0.006 mW, 6.08% of 0.1 mW" in result.stdout
    assert "decision: GO" in result.stdout
    result, _ = run_estimate(tmp_path, workload_mw="1.0")
    assert "decision: NO-GO" in result.stdout


def test_garbled_activity_fails(tmp_path):
    result, _ = run_estimate(tmp_path, activity="activity_garbled.tcl")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "activity_garbled.tcl:6: cannot parse activity line" in result.stdout


def test_clock_zero_session_that_differs_fails(tmp_path):
    lines = (CASE / "clock_zero.tsv").read_text().splitlines()
    fields = lines[1].split("\t")
    fields[5] = "5e-06"
    lines[1] = "\t".join(fields)
    doctored = tmp_path / "clock_zero.tsv"
    doctored.write_text("\n".join(lines) + "\n")
    result, _ = run_estimate(tmp_path, clock_zero=doctored)
    assert result.returncode == 1
    assert "clock-zero session gives" in result.stdout
