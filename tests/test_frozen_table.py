import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).parent.parent / "scripts" / "frozen_table.py"


def frozen(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_written_table_checks_and_a_changed_one_fails(tmp_path):
    report = tmp_path / "eco.rpt"
    report.write_text("cells_moved 0\nremoved_cell _1_\nremoved_filler FILLER_0_1\n")
    table = tmp_path / "frozen.toml"
    assert frozen("--report", report, "--start", "start.def", "--write", table).returncode == 0
    assert '"_1_"' in table.read_text() and "FILLER_0_1" not in table.read_text()
    assert frozen("--report", report, "--start", "start.def", "--check", table).returncode == 0
    report.write_text("cells_moved 0\nremoved_cell _2_\nremoved_filler FILLER_0_1\n")
    assert frozen("--report", report, "--start", "start.def", "--check", table).returncode == 1


def test_moved_cells_are_refused(tmp_path):
    report = tmp_path / "eco.rpt"
    report.write_text("cells_moved 3\nremoved_cell _1_\n")
    result = frozen("--report", report, "--start", "start.def", "--write", tmp_path / "frozen.toml")
    assert result.returncode != 0 and "moved 3 cells" in result.stderr
