import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "clock_groups"


def run(activity):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_groups.py"), "--netlist",
                           str(CASES / "small.v"), "--activity", str(activity)],
                          capture_output=True, text=True)


def test_groups_by_nearest_gate():
    result = run(CASES / "activity.tcl")
    assert result.returncode == 0, result.stderr
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines()[1:]}
    assert rows["row"][1:] == ["entry", "1", "2", "0.0", "0.010"]
    assert rows["no"][2:] == ["0", "1", "2.0", "2.000"]
    assert rows["all"][1:] == ["1", "3", "2.0", "0.673"]


def test_unparsed_activity_fails(tmp_path):
    broken = tmp_path / "activity.tcl"
    lines = (CASES / "activity.tcl").read_text().splitlines()
    lines[1] = lines[1].replace(" 0.01}", "}")
    broken.write_text("\n".join(lines) + "\n")
    result = run(broken)
    assert result.returncode != 0
    assert "unparsed activity line" in result.stderr


def test_missing_clock_pin_activity_fails(tmp_path):
    partial = tmp_path / "activity.tcl"
    lines = (CASES / "activity.tcl").read_text().splitlines()
    partial.write_text("\n".join(lines[:3]) + "\n")
    result = run(partial)
    assert result.returncode != 0
    assert "no activity for u_core.free[0]$_DFF_P_.CLK" in result.stderr
