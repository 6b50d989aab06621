import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CORNER = Path("timing") / "func" / "slow_1p08V_125C"
RELEASE_PERIOD = "9.259"
GRADE_PERIOD = "8.680"

spec = importlib.util.spec_from_file_location("balance", ROOT / "scripts" / "balance.py")
balance = importlib.util.module_from_spec(spec)
spec.loader.exec_module(balance)


def run_balance(out_dir, period=RELEASE_PERIOD):
    command = [sys.executable, str(ROOT / "scripts" / "balance.py"), str(out_dir)]
    command += [] if period is None else ["--period", period]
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
    assert "Window 0.000 to 2.245 ns of setup slack, that is 75% to 100% of 9.259 ns less 0.278 ns uncertainty." in result.stdout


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


# SPEED GRADE

@pytest.mark.parametrize("period, expected", [(9.259, 0.278), (8.680, 0.278), (10.0, 0.300), (12.345, 0.371)])
def test_uncertainty_rule(period, expected):
    assert balance.uncertainty(period) == pytest.approx(expected, abs=1e-9)


def test_grade_window_is_a_quarter_of_the_usable_period():
    low, high = balance.window(8.680)
    assert low == 0.0
    assert high == pytest.approx(0.25 * (8.680 - 0.278), abs=1e-9)
    assert high < 0.25 * 0.97 * 8.680


def test_grade_stage_inside_window_passes():
    result = run_balance(CASES / "balance_grade" / "in_window", GRADE_PERIOD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "balance: PASS" in result.stdout
    assert "of 8.680 ns less 0.278 ns uncertainty" in result.stdout
    assert "ep06           1     2.099 yes" in result.stdout


def test_grade_stage_over_window_fails():
    # 2.103 ns lies inside a window taken from 97% of the period (2.105 ns).
    result = run_balance(CASES / "balance_grade" / "over_window", GRADE_PERIOD)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "ep06           1     2.103 NO" in result.stdout
    assert "1 stages outside the window" in result.stdout


def test_release_report_fails_at_grade_period():
    result = run_balance(CASES / "balance_pass", GRADE_PERIOD)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "core_clk is timed at 9.259 ns, not the 8.680 ns given by --period" in result.stdout


def test_grade_report_fails_at_release_period():
    result = run_balance(CASES / "balance_grade" / "in_window", RELEASE_PERIOD)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "core_clk is timed at 8.68 ns, not the 9.259 ns given by --period" in result.stdout


@pytest.mark.parametrize("period", [None, "0", "-8.680", "fast"])
def test_period_missing_or_bad_fails(period):
    result = run_balance(CASES / "balance_pass", period)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "--period" in result.stderr
