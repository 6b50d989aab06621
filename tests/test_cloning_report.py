import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


GOOD_PROOFS = ["link:" + str(CASES / "cloning_link_pass.json"), "signoff:" + str(CASES / "cloning_signoff_pass.json")]


def run_report(def_name, proofs=GOOD_PROOFS):
    command = [
        sys.executable, str(ROOT / "scripts" / "cloning_report.py"),
        "--def", str(CASES / def_name),
        "--lef", str(CASES / "cloning_cells.lef"),
        "--reference", str(CASES / "cloning_reference.v"),
        "--clone-log", str(CASES / "cloning_clone.rpt"),
    ]
    for proof in proofs:
        command += ["--proof", proof]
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
    result = run_report("cloning_broken.def", ["link:" + str(CASES / "cloning_link_pass.json")])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: u_lanes.bc_pre[1] has no register in the layout" in result.stdout
    assert "FAIL: u_lanes.bc_pre[0]$_DFF_P__clone1 drives 33 load pins, over the limit of 32" in result.stdout
    assert "cloning report FAILED" in result.stdout


def test_unreadable_layout_fails():
    result = run_report("cloning_missing.def")
    assert result.returncode != 0


# PROOFS
def test_proofs_are_listed_with_their_assumptions():
    result = run_report("cloning_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "cloning_link_pass.json: EQUIVALENT, exit 0, 120 of 120 compare points" in result.stdout
    assert "note: inputs held at constants: scan_en=0" in result.stdout
    assert "cloning_signoff_pass.json: equiv check pass, 4 items" in result.stdout


def test_missing_proof_report_fails():
    result = run_report("cloning_good.def", GOOD_PROOFS + ["link:" + str(CASES / "cloning_link_absent.json")])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cloning_link_absent.json: cannot be read" in result.stdout
    assert "cloning report FAILED" in result.stdout


def test_differing_link_fails():
    result = run_report("cloning_good.def", ["link:" + str(CASES / "cloning_link_differs.json")])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "NOT_EQUIVALENT, exit 1" in result.stdout
    assert "FAIL: the proof in %s is not a pass" % (CASES / "cloning_link_differs.json") in result.stdout


def test_undecided_link_fails():
    result = run_report("cloning_good.def", ["link:" + str(CASES / "cloning_link_undecided.json")])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "INCONCLUSIVE, exit 2" in result.stdout
    assert "cloning report FAILED" in result.stdout


def test_open_signoff_equiv_check_fails():
    result = run_report("cloning_good.def", ["signoff:" + str(CASES / "cloning_signoff_open.json")])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "equiv check open, 4 items, not passed: registers fail" in result.stdout
    assert "cloning report FAILED" in result.stdout


def test_signoff_run_without_equiv_check_fails():
    result = run_report("cloning_good.def", ["signoff:" + str(CASES / "cloning_signoff_routed.json")])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the run holds no equiv check" in result.stdout


def test_signoff_run_on_another_layout_fails():
    result = run_report("cloning_broken.def", ["signoff:" + str(CASES / "cloning_signoff_pass.json")])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "but the run did not read this DEF" in result.stdout


def test_proof_is_required():
    result = run_report("cloning_good.def", [])
    assert result.returncode == 2
    assert "--proof" in result.stderr


def test_unknown_proof_kind_is_refused():
    result = run_report("cloning_good.def", ["other:" + str(CASES / "cloning_link_pass.json")])
    assert result.returncode == 2
    assert "is not KIND:FILE" in result.stderr
