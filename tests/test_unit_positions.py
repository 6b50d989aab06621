import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "unit_positions"
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def run_script(def_name, netlist_name):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    command = [
        sys.executable, str(ROOT / "scripts" / "unit_positions.py"),
        "--def", str(CASES / def_name),
        "--netlist", str(CASES / netlist_name),
        "--liberty", str(platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"), str(sram / "lib" / f"{SRAM}_typ_1p20V_25C.lib"),
        "--lef", str(platform / "lef" / "sg13g2_stdcell.lef"), str(sram / "lef" / f"{SRAM}.lef"),
    ]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_small_layout():
    result = run_script("small.def", "small.v")
    assert result.returncode == 0, result.stdout + result.stderr
    expected = [
        "part A: 2 registers, centroid (510, 500)",
        "part B: 2 registers, centroid (2410, 510)",
        "centroids 1900 um apart",
        "A u_core.u_recip.z_window0                   drives lane 0 1 (1000, 1000); reciprocal unit, part A 1 (520, 500)",
        "B u_core.u_recip.pivot_buffer                drives SRAM u_factor_bank[0] 2 (1599, 11); reciprocal unit, part B 2 (2410, 510); lane 1 1 (1400, 1000)",
        "B u_core.u_recip.pivot_buffer                reads  reciprocal unit, part B 2 (2410, 510); lane 1 1 (1400, 1000)",
        "1116 um north, -148 um east of its pins",
        "nets shared with other units: sequencer 1",
        "u_cdc.cfg_hold                               drives sequencer 1 (1800, 700)",
        "u_reg_port.rdata_reg                         reads  port reg_wdata 1 (2420, 0)",
    ]
    words = " ".join(result.stdout.split())
    for text in expected:
        assert " ".join(text.split()) in words, f"missing: {text}\n{result.stdout}"
    lanes = [line for line in result.stdout.splitlines() if line.startswith("lane ")]
    assert [line.split()[2] for line in lanes] == ["2", "3"], lanes


def test_unknown_cell_fails():
    result = run_script("small.def", "unknown_cell.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL no Liberty view for sg13g2_nand9_1 (_103_)" in result.stdout


def test_layout_without_lanes_fails():
    result = run_script("no_lanes.def", "small.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL no lane cells found" in result.stdout
