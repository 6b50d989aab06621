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


def edited_case(tmp_path, keep, extra=(), source=CASES / "balance_pass", change=lambda line: line):
    lines = (source / CORNER / "sta.tsv").read_text().splitlines()
    lines = [change(line) for line in lines if keep(line)]
    lines[-1:-1] = extra
    (tmp_path / CORNER).mkdir(parents=True)
    (tmp_path / CORNER / "sta.tsv").write_text("".join(f"{line}\n" for line in lines))
    return tmp_path


def endpoint(line):
    fields = line.split("\t")
    return fields[5] if fields[0] == "slack" else ""


def test_balanced_report_passes():
    result = run_balance(CASES / "balance_pass")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "balance: PASS" in result.stdout
    assert "ep03             1     0.119  98.67% yes" in result.stdout
    assert "banks           30     1.931  78.50% yes        u_core.u_factor_bank[2].u_macro/A_ADDR[4]" in result.stdout
    assert "Window 0.000 to 2.245 ns of setup slack, that is 75% to 100% of 9.259 ns less 0.278 ns uncertainty." in result.stdout


def test_stage_out_of_window_fails():
    result = run_balance(CASES / "balance_window")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "ep02             1    -0.038 100.43% NO" in result.stdout
    assert "ep06             1     2.417  73.09% NO" in result.stdout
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
    assert "ep04             0         -       - no path" in result.stdout


def test_report_cut_short_fails(tmp_path):
    result = run_balance(edited_case(tmp_path, lambda line: line != "end"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no end row" in result.stdout


# BANK STAGE

def test_bank_stage_leaves_out_other_pins():
    result = run_balance(CASES / "balance_pass")
    for group, count in (("queue", 6), ("data", 6), ("address", 6), ("mask", 6), ("enable", 6)):
        assert f" {group:<7} {count:>9}" in result.stdout
    assert "u_mf_bank" not in result.stdout
    assert "fill[0]" not in result.stdout
    assert "/SCD" not in result.stdout


def test_bank_stage_below_floor_fails(tmp_path):
    result = run_balance(edited_case(tmp_path, lambda line: True, change=lambda line: line.replace("\t1.931000\t", "\t2.300000\t")))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "banks           30     2.300  74.39% NO         u_core.u_factor_bank[2].u_macro/A_ADDR[4]" in result.stdout
    assert "1 stages outside the window" in result.stdout


def test_grade_bank_stage_below_floor_fails(tmp_path):
    # 2.103 ns lies inside a window taken from 97% of the period (2.105 ns).
    result = run_balance(edited_case(tmp_path, lambda line: True, source=CASES / "balance_grade" / "in_window",
                                     change=lambda line: line.replace("\t1.931000\t", "\t2.103000\t")), GRADE_PERIOD)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "banks           30     2.103  74.97% NO" in result.stdout
    assert "1 stages outside the window" in result.stdout


def test_bank_stage_without_endpoints_fails(tmp_path):
    result = run_balance(edited_case(tmp_path, lambda line: not ("u_factor_bank" in endpoint(line) or "queue_" in endpoint(line))))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "banks            0         -       - no path" in result.stdout
    assert "balance: FAIL, 1 stages" in result.stdout


def test_bank_stage_without_macro_pins_fails(tmp_path):
    result = run_balance(edited_case(tmp_path, lambda line: "u_factor_bank" not in endpoint(line)))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "banks            6     5.810" in result.stdout
    assert "no endpoints for data of bank 0, address of bank 0, mask of bank 0, enable of bank 0, data of bank 1" in result.stdout


def test_bank_without_queue_endpoints_fails(tmp_path):
    result = run_balance(edited_case(tmp_path, lambda line: "g_queue[4].u_queue.queue_data0[7]$_DFFE_PP_/D" not in line))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "banks    no endpoints for queue of bank 4\n" in result.stdout


def test_unplanned_bank_fails(tmp_path):
    extra = ["slack\tmax\tsetup\t0\t2.000000\tu_core.u_factor_bank[6].u_macro/A_DIN[0]\tu_core.g_queue[6].u_queue.queue_data0[0]$_DFFE_PP_/Q"]
    result = run_balance(edited_case(tmp_path, lambda line: True, extra))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "endpoints of unplanned banks 6" in result.stdout


def test_unplanned_rank_is_not_the_bank_stage(tmp_path):
    extra = ["slack\tmax\tsetup\t0\t1.000000\tu_core.u_lanes.ep07_data[0]$_DFF_P_/D\tu_core.u_lanes.ep06_data[0]$_DFF_P_/Q"]
    result = run_balance(edited_case(tmp_path, lambda line: True, extra))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "ep07     registers found beyond the 6 planned ranks" in result.stdout
    assert "banks           30     1.931" in result.stdout


def test_endpoints_file_holds_every_stage(tmp_path):
    pins = tmp_path / "stage_ends.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "balance.py"), str(CASES / "balance_pass"),
                             "--period", RELEASE_PERIOD, "--endpoints", str(pins)], capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = pins.read_text().splitlines()
    assert len(lines) == 7
    assert lines[-1] == "u_core.u_factor_bank[2].u_macro/A_ADDR[4]"


def test_unread_report_empties_endpoints_file(tmp_path):
    pins = tmp_path / "stage_ends.txt"
    pins.write_text("u_core.u_lanes.ep06_data[6]$_DFF_P_/D\n" * 7)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "balance.py"), str(CASES / "balance_garbled"),
                             "--period", RELEASE_PERIOD, "--endpoints", str(pins)], capture_output=True, text=True, check=False)
    assert result.returncode == 1, result.stdout + result.stderr
    assert pins.read_text() == ""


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
    assert "ep06             1     2.099  75.02% yes" in result.stdout
    assert "banks           30     1.931  77.02% yes" in result.stdout


def test_grade_stage_over_window_fails():
    # 2.103 ns lies inside a window taken from 97% of the period (2.105 ns).
    result = run_balance(CASES / "balance_grade" / "over_window", GRADE_PERIOD)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "ep06             1     2.103  74.97% NO" in result.stdout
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
