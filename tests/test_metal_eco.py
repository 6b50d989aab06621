import json
import subprocess
import sys
from pathlib import Path

CASES = Path(__file__).parent / "cases" / "metal_eco"
SCRIPTS = Path(__file__).parent.parent / "scripts"
LEF = CASES / "cells.lef"
PAIRS = "u_id.g_bit[*].u_*"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], capture_output=True, text=True)


# NETLIST COMPARISON
def diff(new, *extra):
    return run("netlist_diff.py", "--old", CASES / "id_old.v", "--new", CASES / new, "--lef", LEF, *extra)


def test_moves_within_pairs_pass(tmp_path):
    result = diff("id_new.v", "--allow-moves-within", PAIRS, "--expect-moves", 2, "--patch", tmp_path / "patch.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 differences, 2 allowed moves, 0 not allowed" in result.stdout
    edits = json.loads((tmp_path / "patch.json").read_text())["edits"]
    assert [(edit["instance"], edit["pin"]) for edit in edits] == [("_10_", "B"), ("_11_", "B")]
    assert edits[0]["old_driver"] == {"instance": "u_id.g_bit[0].u_high", "pin": "L_HI", "master": "sg13g2_tiehi"}
    assert edits[0]["new_driver"] == {"instance": "u_id.g_bit[0].u_low", "pin": "L_LO", "master": "sg13g2_tielo"}


def test_renamed_nets_are_no_difference():
    result = diff("id_old.v")
    assert result.returncode == 0, result.stderr
    assert "0 differences" in result.stdout


def test_moves_without_a_rule_fail():
    result = diff("id_new.v")
    assert result.returncode == 1
    assert "DIFFERS move: _10_/B: u_id.g_bit[0].u_high/L_HI -> u_id.g_bit[0].u_low/L_LO" in result.stdout


def test_extra_changed_gate_fails():
    result = diff("id_bad.v", "--allow-moves-within", PAIRS)
    assert result.returncode == 1
    assert "DIFFERS move: _14_/B: port data[1] -> port data[0]" in result.stdout
    assert "2 allowed moves, 1 not allowed" in result.stdout


def test_move_across_pairs_fails():
    result = diff("id_cross.v", "--allow-moves-within", PAIRS)
    assert result.returncode == 1
    assert "DIFFERS move: _10_/B" in result.stdout


def test_wrong_move_count_fails():
    result = diff("id_new.v", "--allow-moves-within", PAIRS, "--expect-moves", 3)
    assert result.returncode == 1
    assert "2 moves where 3 are expected" in result.stderr


def test_unknown_master_fails(tmp_path):
    netlist = tmp_path / "odd.v"
    netlist.write_text((CASES / "id_old.v").read_text().replace("sg13g2_inv_1", "sg13g2_inv_9"))
    result = run("netlist_diff.py", "--old", CASES / "id_old.v", "--new", netlist, "--lef", LEF)
    assert result.returncode == 1
    assert "sg13g2_inv_9" in result.stderr


# MAPPING
def mapping(tmp_path, patch, reach=50):
    return run("metal_eco_map.py", "--patch", CASES / patch, "--def", CASES / "spares.def", "--lef", LEF,
               "--reach", reach, "--tcl", tmp_path / "edits.tcl", "--record", tmp_path / "record.json")


def test_named_tie_of_the_pair(tmp_path):
    result = mapping(tmp_path, "patch_pair.json")
    assert result.returncode == 0, result.stderr
    record = json.loads((tmp_path / "record.json").read_text())
    assert record["edits"][0]["new_instance"] == "u_id.g_bit[0].u_low"
    assert record["edits"][0]["kind"] == "named"
    assert record["nets"] == ["hi0", "lo0"]
    assert "new_instance {u_id.g_bit\\[0\\].u_low}" in (tmp_path / "edits.tcl").read_text()


def test_nearest_free_spare(tmp_path):
    result = mapping(tmp_path, "patch_spare.json")
    assert result.returncode == 0, result.stderr
    record = json.loads((tmp_path / "record.json").read_text())
    assert record["edits"][0]["new_instance"] == "spare_near.u_low"
    assert record["edits"][0]["kind"] == "spare"
    assert record["spares"]["sg13g2_tielo"] == {"placed": 3, "used": 1, "left": 2}
    assert "spares: sg13g2_inv_1 1 placed, 0 used, 1 left" in result.stdout


def test_no_spare_within_reach_fails(tmp_path):
    result = mapping(tmp_path, "patch_spare.json", reach=5)
    assert result.returncode == 1
    assert "no spare sg13g2_tielo within 5.0 um, the nearest free one 10.0 um away" in result.stderr
    assert not (tmp_path / "edits.tcl").exists()


def test_type_without_spare_fails(tmp_path):
    result = mapping(tmp_path, "patch_no_spare.json")
    assert result.returncode == 1
    assert "_11_/B: no spare sg13g2_nor2_1 within 50.0 um" in result.stderr


def test_reader_off_its_old_driver_fails(tmp_path):
    patch = json.loads((CASES / "patch_pair.json").read_text())
    patch["edits"][0]["old_driver"]["instance"] = "u_id.g_bit[0].u_low"
    (tmp_path / "patch.json").write_text(json.dumps(patch))
    result = run("metal_eco_map.py", "--patch", tmp_path / "patch.json", "--def", CASES / "spares.def", "--lef", LEF,
                 "--tcl", tmp_path / "edits.tcl", "--record", tmp_path / "record.json")
    assert result.returncode == 1
    assert "_10_/B: not on the net of u_id.g_bit[0].u_low/L_HI" in result.stderr


# SPLICE AND CHECK
ROUTED_PAIR = """    - hi0 ( u_id.g_bit\\[0\\].u_high L_HI ) + USE SIGNAL ;
    - lo0 ( u_id.g_bit\\[0\\].u_low L_LO ) ( _10_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 7000 5000 ) ( 9800 * ) ;
"""


def spliced(tmp_path):
    start = (CASES / "spares.def").read_text()
    head, _, rest = start.partition("NETS 4 ;\n")
    routed = tmp_path / "routed.def"
    routed.write_text(head + "NETS 2 ;\n" + ROUTED_PAIR + "END NETS\nEND DESIGN\n")
    (tmp_path / "nets.txt").write_text("hi0\nlo0\n")
    result = run("metal_eco_def.py", "splice", "--start", CASES / "spares.def", "--routed", routed,
                 "--nets", tmp_path / "nets.txt", "--out", tmp_path / "end.def")
    assert result.returncode == 0, result.stderr
    assert mapping(tmp_path, "patch_pair.json").returncode == 0
    return tmp_path / "end.def"


def check(tmp_path, end, *extra):
    return run("metal_eco_def.py", "check", "--start", CASES / "spares.def", "--end", end, "--record", tmp_path / "record.json",
               "--lef", LEF, "--report", tmp_path / "check.json", *extra)


def test_spliced_layout_passes(tmp_path):
    result = check(tmp_path, spliced(tmp_path), "--allowed-masks", "Metal2")
    assert result.returncode == 0, result.stderr
    assert "check: 9 cells (1 fillers), 0 changed" in result.stdout
    assert "check: 2 nets changed of 4, 2 in the patch" in result.stdout
    report = json.loads((tmp_path / "check.json").read_text())
    assert report["masks_changed"] == ["Metal2"]
    assert report["nets_changed"]["lo0"]["pins_added"] == ["_10_/B"]


def test_moved_filler_fails(tmp_path):
    end = spliced(tmp_path)
    end.write_text(end.read_text().replace("FILLER_0 sg13g2_fill_2 + PLACED ( 0 3780 )", "FILLER_0 sg13g2_fill_2 + PLACED ( 480 3780 )"))
    result = check(tmp_path, end)
    assert result.returncode == 1
    assert "1 cells added, removed, moved or resized, first FILLER_0" in result.stderr


def test_other_net_rewired_fails(tmp_path):
    end = spliced(tmp_path)
    end.write_text(end.read_text().replace("( spare_used.u_low L_LO ) ( _11_ A ) + USE SIGNAL ;",
                                           "( spare_used.u_low L_LO ) ( _11_ A ) + USE SIGNAL\n      + ROUTED Metal3 ( 1 2 ) ( 3 * ) ;"))
    result = check(tmp_path, end)
    assert result.returncode == 1
    assert "1 nets changed beyond the patch's, first busy" in result.stderr


def test_mask_outside_the_allowed_fails(tmp_path):
    result = check(tmp_path, spliced(tmp_path), "--allowed-masks", "Metal1")
    assert result.returncode == 1
    assert "masks changed outside Metal1: Metal2" in result.stderr


def test_wrapper_module_is_inlined(tmp_path):
    hier = CASES / "hier_old.v"
    result = run("netlist_diff.py", "--old", hier, "--new", CASES / "hier_new.v", "--lef", LEF,
                 "--allow-moves-within", "u_id/g_bit[*].u_*", "--expect-moves", 1, "--patch", tmp_path / "patch.json")
    assert result.returncode == 0, result.stdout + result.stderr
    edits = json.loads((tmp_path / "patch.json").read_text())["edits"]
    assert [(edit["instance"], edit["pin"], edit["new_driver"]["instance"]) for edit in edits] == [("_11_", "B", "u_id/g_bit[1].u_high")]


def test_wrapper_with_a_changed_reader_fails():
    result = run("netlist_diff.py", "--old", CASES / "hier_old.v", "--new", CASES / "hier_bad.v", "--lef", LEF,
                 "--allow-moves-within", "u_id/g_bit[*].u_*")
    assert result.returncode == 1
    assert "DIFFERS master: instance _11_" in result.stdout


def test_wrapper_inlined_into_one_module(tmp_path):
    flat = tmp_path / "flat.v"
    result = run("inline_wrapper.py", "--netlist", CASES / "hier_old.v", "--module", "id_straps", "--out", flat)
    assert result.returncode == 0, result.stdout + result.stderr
    text = flat.read_text()
    assert text.count("module ") == 1 and "id_straps" not in text
    assert "sg13g2_tiehi \\u_id.g_bit[0].u_high  (\n    .L_HI(_1_)" in text
    assert "wire \\u_id.g_bit[0].low ;" in text


def test_wrapper_with_other_logic_is_refused(tmp_path):
    bad = tmp_path / "bad.v"
    bad.write_text((CASES / "hier_old.v").read_text().replace(
        "  sg13g2_tielo \\g_bit[1].u_low  (.L_LO(id[1]));",
        "  sg13g2_inv_1 _9_ (.A(_3_), .Y(id[1]));"))
    result = run("inline_wrapper.py", "--netlist", bad, "--module", "id_straps", "--out", tmp_path / "flat.v")
    assert result.returncode != 0
    assert "not a one-pin cell" in result.stderr
