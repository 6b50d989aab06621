import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"]


def run_check(def_name, *extra, plan=CASES / "floorplan_small.json"):
    sram_lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    cell_lef = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--def", str(CASES / def_name),
        "--plan", str(plan),
        "--config", str(ROOT / "flow" / "config.mk"),
        "--lef", str(cell_lef), *[str(sram_lef / f"{sram}.lef") for sram in SRAMS], *extra,
    ]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_reference_layout_passes():
    result = run_check("floorplan_small.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 failed" in result.stdout
    assert "6           2       1         0  scan_out[6]" in result.stdout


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


def frozen_plan(tmp_path, utilization):
    plan = json.loads((CASES / "floorplan_small.json").read_text())
    plan["outline"] = "frozen"
    plan["cell_area_um2"] = round(utilization * plan["placeable_um2"], 1)
    path = tmp_path / "floorplan_frozen.json"
    path.write_text(json.dumps(plan, indent=2))
    return path


def test_frozen_die_below_ceiling_passes(tmp_path):
    result = run_check("floorplan_small.def", plan=frozen_plan(tmp_path, 0.61))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "utilization 61.00% (ceiling 62%, outline frozen)" in result.stdout
    assert "0 failed" in result.stdout


def test_frozen_die_over_ceiling_fails(tmp_path):
    result = run_check("floorplan_small.def", plan=frozen_plan(tmp_path, 0.63))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL utilization: 63.00% in the frozen die, over the 62% ceiling" in result.stdout
    assert "1 failed" in result.stdout


def test_chain_faults_fail():
    result = run_check("floorplan_chains.def")
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "chain 2 has 1 flop clocked from ctl_clk, not core_clk, such as u_core.chain2_b_reg",
        "scan_in[4] does not reach scan_out[4] through scan flops (broke after 1: no scan load)",
        "chain 6 has 1 flop clocked from u_core.clock_and (sg13g2_and2_1), not core_clk",
        "chain 7 ends on a synchronizer's first stage u_ctl_reset_sync.u_sync.sync_meta_reg",
        "core_clk chains hold 1 to 6 flops, more than 3 apart",
        "1 of 20 scan flops are on no chain, such as ['u_core.chain4_b_reg']",
    ]
    for text in expected:
        assert text in result.stdout, f"missing: {text}\n{result.stdout}"
    assert "6 failed" in result.stdout


def test_open_abstract_passes():
    result = run_check("floorplan_small.def", "--abstract", str(CASES / "floorplan_abstract_open.lef"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 failed" in result.stdout


def test_blocked_abstract_fails():
    result = run_check("floorplan_small.def", "--abstract", str(CASES / "floorplan_abstract_blocked.lef"))
    assert result.returncode == 1, result.stdout + result.stderr
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        assert f"abstract: the keep-out is not open on {layer}: OBS (0.0, 0.0, 2493.6, 2169.72)" in result.stdout
    assert "5 failed" in result.stdout
