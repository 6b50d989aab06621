import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "compare_lef"
REFERENCE = CASES / "reference.lef"


def run_compare(lef, reference=REFERENCE):
    command = [sys.executable, str(ROOT / "scripts" / "compare_lef.py"), "--lef", str(lef), "--reference", str(reference)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def edited(tmp_path, old, new, name="edited.lef"):
    text = REFERENCE.read_text()
    assert text.count(old) == 1
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


# EQUAL ABSTRACTS

def test_same_file_passes():
    result = run_compare(REFERENCE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "compare_lef: PASS, 0 differences" in result.stdout


def test_equal_pair_passes():
    # Rectangles in another order, one corner written the other way round and
    # one pin 0.001 um off, which is inside the tolerance.
    result = run_compare(CASES / "equal.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "compare_lef: PASS" in result.stdout
    assert "4 pins and 6 OBS rectangles, reference 4 pins and 6 OBS rectangles" in result.stdout


# DIFFERENCES

def test_moved_pin_fails():
    result = run_compare(CASES / "moved_pin.lef")
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("DIFF pin sym_data[0]: Metal3 599.280 100.380 600.000 100.580, "
            "reference 599.280 99.900 600.000 100.100, moved by +0.000 +0.480 um") in result.stdout
    assert "compare_lef: FAIL, 1 differences" in result.stdout


def test_pin_on_other_layer_fails():
    result = run_compare(CASES / "other_layer.lef")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFF pin sym_data[0]: Metal4 599.280 99.900 600.000 100.100, reference Metal3" in result.stdout


def test_changed_obs_fails():
    result = run_compare(CASES / "changed_obs.lef")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFF OBS: Metal3 300.000 0.000 600.000 300.000, reference 300.000 0.000 600.000 200.000, resized" in result.stdout


def test_step_past_tolerance_fails(tmp_path):
    result = run_compare(edited(tmp_path, "RECT  0 199.9 0.72 200.1 ;", "RECT  0 199.902 0.72 200.102 ;"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFF pin gram_data[0]:" in result.stdout


@pytest.mark.parametrize("old, new, difference", [
    ("SIZE 600 BY 500 ;", "SIZE 600 BY 500.5 ;", "DIFF SIZE 600.000 500.500, reference 600.000 500.000"),
    ("ORIGIN 0 0 ;", "ORIGIN 0 -0.5 ;", "DIFF ORIGIN 0.000 -0.500, reference 0.000 0.000"),
    ("DIRECTION OUTPUT ;", "DIRECTION INOUT ;", "DIFF pin sym_data[0]: DIRECTION INOUT, reference OUTPUT"),
    ("USE POWER ;", "USE GROUND ;", "DIFF pin VDD: USE GROUND, reference POWER"),
    ("        RECT  198 10 202 490 ;\n", "        RECT  198 10 202 490 ;\n        RECT  398 10 402 490 ;\n",
     "DIFF pin VDD: TopMetal1 398.000 10.000 402.000 490.000 is not in the reference"),
    ("     RECT  300 0 600 200 ;\n  END", "  END", "DIFF OBS: reference TopMetal1 300.000 0.000 600.000 200.000 is missing"),
])
def test_each_part_is_compared(tmp_path, old, new, difference):
    result = run_compare(edited(tmp_path, old, new))
    assert result.returncode == 1, result.stdout + result.stderr
    assert difference in result.stdout


def test_pin_in_one_abstract_only_fails(tmp_path):
    path = tmp_path / "renamed.lef"
    path.write_text(REFERENCE.read_text().replace("gram_data[0]", "gram_data[1]"))
    result = run_compare(path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFF pin gram_data[0] is missing, the reference has it" in result.stdout
    assert "DIFF pin gram_data[1] is not in the reference" in result.stdout
    assert "compare_lef: FAIL, 2 differences" in result.stdout


# INPUTS THAT CAN'T BE COMPARED

def test_missing_file_errors(tmp_path):
    result = run_compare(tmp_path / "absent.lef")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "compare_lef: ERROR missing file" in result.stdout


def test_missing_reference_errors(tmp_path):
    result = run_compare(REFERENCE, tmp_path / "absent.lef")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "compare_lef: ERROR missing file" in result.stdout


@pytest.mark.parametrize("old, new, error", [
    ("    LAYER Metal1 ;", "    LAYER Metal1 ;\n    SPACING 0.5 ;", "not understood"),
    ("RECT  99.9 0 100.1 0.72 ;", "RECT  99.9 0 100.1 ;", "not plain"),
    ("RECT  99.9 0 100.1 0.72 ;", "RECT  99.9 0 100.1 0.7x ;", "could not convert"),
    ("  SIZE 600 BY 500 ;\n", "", "no macro with a SIZE"),
    ("END seedeater\n", "", "has no END, so the abstract is cut short"),
    ("    DIRECTION OUTPUT ;\n", "", "pin sym_data[0] has no DIRECTION"),
    ("      LAYER Metal2 ;\n        RECT  99.9 0 100.1 0.72 ;\n", "", "pin core_clk has no PORT rectangle"),
    ("  PIN gram_data[0]", "  PIN core_clk", "pins given more than once: core_clk"),
])
def test_unreadable_section_errors(tmp_path, old, new, error):
    result = run_compare(edited(tmp_path, old, new))
    assert result.returncode == 2, result.stdout + result.stderr
    assert error in result.stdout


def test_abstract_without_obs_errors(tmp_path):
    text = REFERENCE.read_text()
    path = tmp_path / "no_obs.lef"
    path.write_text(text[:text.index("  OBS")] + text[text.index("END seedeater"):])
    result = run_compare(path)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no OBS rectangle" in result.stdout


def test_origin_left_out_reads_as_zero(tmp_path):
    # The abstract writer leaves ORIGIN out, which LEF reads as 0 0.
    without = edited(tmp_path, "  ORIGIN 0 0 ;\n", "")
    result = run_compare(without)
    assert result.returncode == 0, result.stdout + result.stderr
    result = run_compare(without, edited(tmp_path, "ORIGIN 0 0 ;", "ORIGIN 0.5 0 ;", "shifted.lef"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFF ORIGIN 0.000 0.000, reference 0.500 0.000" in result.stdout
