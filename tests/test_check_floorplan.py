"""The floorplan check passes the small reference layout and fails the broken one."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"]


def run_check(def_name):
    sram_lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    cell_lef = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--def", str(CASES / def_name),
        "--plan", str(CASES / "floorplan_small.json"),
        "--config", str(ROOT / "flow" / "config.mk"),
        "--lef", str(cell_lef), *[str(sram_lef / f"{sram}.lef") for sram in SRAMS],
    ]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_reference_layout_passes():
    result = run_check("floorplan_small.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 failed" in result.stdout


def test_broken_layout_fails():
    result = run_check("floorplan_broken.def")
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "u_core.u_factor_bank[4].u_macro is N, planned MX",
        "stray_inverter (sg13g2_inv_1) lies in it",
        "VDD has Metal5 supply wire in it",
        "sym_data[0] at (2400.00, 0.36) on Metal2",
        "scan_in[3] does not reach scan_out[3]",
    ]
    for text in expected:
        assert text in result.stdout, f"missing: {text}\n{result.stdout}"
