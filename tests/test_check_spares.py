import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spares"
CELL_LEF = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"


def run_check(tmp_path, stage="place", edit=None, manifest=CASES / "manifest.txt", chains=CASES / "scan_chains.rpt"):
    layout = (CASES / "good.def").read_text()
    if edit:
        for old, new in edit:
            assert old in layout, old
            layout = layout.replace(old, new)
    path = tmp_path / "stage.def"
    path.write_text(layout)
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--def", str(path), "--stage", stage,
               "--id-bits", "2", "--lef", str(CELL_LEF)]
    if stage != "floorplan":
        command += ["--manifest", str(manifest), "--chains", str(chains)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_whole_layout_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 spare cells" in result.stdout and "0 failed" in result.stdout


def test_moved_spare_fails(tmp_path):
    result = run_check(tmp_path, edit=[("spare_c0_nand2_1_0 sg13g2_nand2_1 + FIXED ( 100320 98280 )",
                                        "spare_c0_nand2_1_0 sg13g2_nand2_1 + FIXED ( 100800 98280 )")])
    assert result.returncode == 1
    assert "spare_c0_nand2_1_0 is at (100.800, 98.280) R0, placed at (100.320, 98.280) R0" in result.stdout


def test_missing_tie_fails(tmp_path):
    result = run_check(tmp_path, edit=[("    - u_reg_port.u_id.g_bit\\[1\\].u_low sg13g2_tielo + PLACED ( 59040 49140 ) N ;\n", ""),
                                       ("    - _002_ ( u_reg_port.u_id.g_bit\\[1\\].u_low L_LO ) ;\n", "")])
    assert result.returncode == 1
    assert "id: bit 1 has 0 sg13g2_tielo cells [], not one" in result.stdout


def test_tie_folded_into_logic_fails(tmp_path):
    result = run_check(tmp_path, edit=[("( u_reg_port.u_id.g_bit\\[0\\].u_low L_LO ) ( reader A1 )", "( reader A1 )")])
    assert result.returncode == 1
    assert "id: bit 0 has 0 tie cells with loads, not one" in result.stdout


def test_spare_in_chain_fails(tmp_path):
    result = run_check(tmp_path, edit=[("( spare_c0_sdfrbpq_1_0 SCD ) ", ""),
                                       ("- scan_out[0] ( flop1 Q ) ( PIN scan_out[0] ) ;",
                                        "- q1 ( flop1 Q ) ( spare_c0_sdfrbpq_1_0 SCD ) ;\n"
                                        "    - scan_out[0] ( spare_c0_sdfrbpq_1_0 Q ) ( PIN scan_out[0] ) ;")])
    assert result.returncode == 1
    assert "chain 0 holds spare flops ['spare_c0_sdfrbpq_1_0']" in result.stdout
    assert "spare_c0_sdfrbpq_1_0/SCD is on q1, not tied" in result.stdout


def test_far_tie_pair_fails(tmp_path):
    result = run_check(tmp_path, edit=[("g_bit\\[1\\].u_low sg13g2_tielo + PLACED ( 59040 49140 )",
                                        "g_bit\\[1\\].u_low sg13g2_tielo + PLACED ( 99040 49140 )")])
    assert result.returncode == 1
    assert "from its reader reader, more than 30" in result.stdout


def test_spare_before_place_stage_fails(tmp_path):
    result = run_check(tmp_path, stage="floorplan")
    assert result.returncode == 1
    assert "4 spare cells before the place stage" in result.stdout


def test_missing_manifest_fails(tmp_path):
    result = run_check(tmp_path, manifest=tmp_path / "none.txt")
    assert result.returncode == 1
    assert "FAIL spare check cannot run" in result.stdout
