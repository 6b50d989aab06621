import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pin_placement"
SCRIPT = ROOT / "scripts" / "pin_placement.py"


def run(name, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(CASES / name), "--out", str(out), "--source", "a test"],
                          capture_output=True, text=True)


def test_signal_pins_written(tmp_path):
    out = tmp_path / "pins.tcl"
    result = run("small.def", out)
    assert result.returncode == 0, result.stderr
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
    assert lines == [
        "place_pin -pin_name {clk} -layer Metal2 -location {60.100 0.360} -pin_size {0.200 0.720}",
        "place_pin -pin_name {data_in[0]} -layer Metal3 -location {0.360 40.000} -pin_size {0.720 0.200}",
    ]


def test_other_orientation_fails(tmp_path):
    result = run("flipped.def", tmp_path / "pins.tcl")
    assert result.returncode != 0
    assert "orientation FS" in result.stderr


def test_garbled_line_fails(tmp_path):
    result = run("garbled.def", tmp_path / "pins.tcl")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_unended_section_fails(tmp_path):
    result = run("unended.def", tmp_path / "pins.tcl")
    assert result.returncode != 0
    assert "END DESIGN" in result.stderr or "no complete PINS section" in result.stderr
