import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "path_report.rpt"


def run_summary(*args):
    command = [sys.executable, str(ROOT / "scripts" / "path_summary.py"), *map(str, args)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_paths_are_summarized():
    result = run_summary(CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "core_clk max  slack +0.396 ns" in result.stdout
    assert "launch clock 2.001, capture clock 1.842, data 8.159 ns in 4 cells (1 buffers, 0.740 ns)" in result.stdout
    assert "largest: _161300_ (sg13g2_xor2_1) 5.768" in result.stdout
    assert "path delay max  slack +8.249 ns" in result.stdout


def test_group_filter_and_count():
    result = run_summary(CASE, "--group", "core_clk", "--count", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "path delay" not in result.stdout


def test_missing_group_fails():
    result = run_summary(CASE, "--group", "ctl_clk")
    assert result.returncode == 1
    assert "no path of group ctl_clk" in result.stdout


def test_cut_report_fails(tmp_path):
    lines = CASE.read_text().splitlines()
    cut = tmp_path / "cut.rpt"
    cut.write_text("\n".join(lines[:20]) + "\n")
    result = run_summary(cut)
    assert result.returncode == 1
    assert "is cut short" in result.stdout


def test_path_without_slack_fails(tmp_path):
    text = CASE.read_text().replace("0.3960   slack (MET)", "0.3960   slack")
    broken = tmp_path / "broken.rpt"
    broken.write_text(text)
    result = run_summary(broken)
    assert result.returncode == 1
    assert "has no slack line" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_summary(tmp_path / "absent.rpt")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
