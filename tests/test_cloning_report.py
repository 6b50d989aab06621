import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_report(def_name):
    command = [
        sys.executable, str(ROOT / "scripts" / "cloning_report.py"),
        "--def", str(CASES / def_name),
        "--lef", str(CASES / "cloning_cells.lef"),
        "--reference", str(CASES / "cloning_reference.v"),
        "--clone-log", str(CASES / "cloning_clone.rpt"),
    ]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def copy_loads(output, instance):
    for line in output.splitlines():
        words = line.split()
        if instance in words:
            return int(words[words.index(instance) + 1])
    raise AssertionError(f"{instance} not listed\n{output}")


def test_clean_layout_passes():
    result = run_report("cloning_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "registers in the RTL 3, in the layout 3, missing 0" in result.stdout
    assert "worst slack before cloning 1.250 ns, after cloning 0.830 ns" in result.stdout
    assert "cloning report passed" in result.stdout


def test_loads_counted_through_buffers_and_inverters():
    result = run_report("cloning_good.def")
    # Scan data pins and the tie named after a register do not count.
    assert copy_loads(result.stdout, "u_lanes.bc_pre[0]$_DFF_P_") == 5
    assert copy_loads(result.stdout, "u_lanes.bc_pre[0]$_DFF_P__clone1") == 3
    assert copy_loads(result.stdout, "u_lanes.bc_pre[1]$_DFF_P_") == 3
    assert "u_lanes.held" not in result.stdout
    assert "bc_go$_DFF_P__7" not in result.stdout


def test_overloaded_copy_and_missing_register_fail():
    result = run_report("cloning_broken.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: u_lanes.bc_pre[1] has no register in the layout" in result.stdout
    assert "FAIL: u_lanes.bc_pre[0]$_DFF_P__clone1 drives 33 load pins, over the limit of 32" in result.stdout
    assert "cloning report FAILED" in result.stdout


def test_unreadable_layout_fails():
    result = run_report("cloning_missing.def")
    assert result.returncode != 0
