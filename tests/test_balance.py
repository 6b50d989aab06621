import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CORNER = Path("timing") / "func" / "slow_1p08V_125C"


def run_balance(out_dir):
    command = [sys.executable, str(ROOT / "scripts" / "balance.py"), str(out_dir)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def edited_case(tmp_path, keep):
    lines = (CASES / "balance_pass" / CORNER / "sta.tsv").read_text().splitlines()
    (tmp_path / CORNER).mkdir(parents=True)
    (tmp_path / CORNER / "sta.tsv").write_text("".join(f"{line}\n" for line in lines if keep(line)))
    return tmp_path


def test_balanced_report_passes():
    result = run_balance(CASES / "balance_pass")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "balance: PASS" in result.stdout
    assert "ep03           1     0.119 yes" in result.stdout


def test_stage_out_of_window_fails():
    result = run_balance(CASES / "balance_window")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "ep02           1    -0.038 NO" in result.stdout
    assert "ep06           1     2.417 NO" in result.stdout
    assert "2 stages outside the window" in result.stdout


def test_garbled_line_fails():
    result = run_balance(CASES / "balance_garbled")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "sta.tsv:9: cannot parse slack row" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_balance(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "expected one slow corner" in result.stdout


def test_stage_without_path_fails(tmp_path):
    result = run_balance(edited_case(tmp_path, lambda line: "ep04_" not in line))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no path" in result.stdout


def test_report_cut_short_fails(tmp_path):
    result = run_balance(edited_case(tmp_path, lambda line: line != "end"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no end row" in result.stdout
