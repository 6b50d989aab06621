import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

spec = importlib.util.spec_from_file_location("check_views", ROOT / "scripts" / "check_views.py")
check_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_views)


def write_gds(path, stray=False):
    """The small case's layout: its outline, the two TopMetal1 straps and, if asked, a Metal3 wire in the keep-out."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("seedeater")
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 600000, 500000))
    for x in (198000, 498000):
        top.shapes(layout.layer(126, 0)).insert(db.Box(x, 10000, x + 4000, 490000))
    if stray:
        top.shapes(layout.layer(30, 0)).insert(db.Box(400000, 300000, 420000, 300200))
    layout.write(str(path))
    return path


def run_abstract(views, gds):
    command = [sys.executable, str(ROOT / "scripts" / "check_views.py"), "--views", str(views),
               "--def", str(CASES / "views_small.def"), "--plan", str(CASES / "views_small.json"),
               "--sdc", str(ROOT / "flow" / "seedeater_func.sdc"), "--gds", str(gds), "--corners"]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def arcs(name):
    return check_views.read_arcs((CASES / name).read_text().splitlines(), name)


# ABSTRACT

def test_abstract_passes(tmp_path):
    result = run_abstract(CASES / "views_small", write_gds(tmp_path / "small.gds"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "views check: PASS" in result.stdout
    assert "shapes in it on TopMetal1" in result.stdout
    assert "gds: keep-out holds 1 TopMetal1 shapes, the LEF's pins, and nothing else" in result.stdout


def test_wire_in_keepout_fails(tmp_path):
    result = run_abstract(CASES / "views_small", write_gds(tmp_path / "stray.gds", stray=True))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "gds: layer 30/0 has 1 shapes in the keep-out" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run_abstract(CASES / "views_moved_pin", write_gds(tmp_path / "small.gds"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pins: sym_data[0] has LEF shapes [('Metal3', (599.28, 109.9, 600.0, 110.1))]" in result.stdout


def test_obstruction_in_keepout_fails(tmp_path):
    result = run_abstract(CASES / "views_stock_abstract", write_gds(tmp_path / "small.gds"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "keep-out: OBS has a Metal3 shape (0.0, 0.0, 600.0, 500.0) in it" in result.stdout


def test_unknown_lef_statement_fails(tmp_path):
    text = (CASES / "views_small" / "seedeater.lef").read_text()
    (tmp_path / "seedeater.lef").write_text(text.replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  PROPERTY monitor 1 ;"))
    result = run_abstract(tmp_path, write_gds(tmp_path / "small.gds"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "LEF line 11 not understood: PROPERTY monitor 1 ;" in result.stdout


def test_missing_lef_fails(tmp_path):
    result = run_abstract(tmp_path, write_gds(tmp_path / "small.gds"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "missing file" in result.stdout


# TIMING COMPARISON

def test_matching_arcs_pass():
    rows, failures = check_views.compare_arcs(arcs("views_model.arcs"), arcs("views_routed.arcs"))
    assert not failures
    assert [round(row[5], 1) for row in rows] == [-2.0, 3.0, 2.0, 1.0]


def test_changed_arc_fails():
    model = arcs("views_model.arcs")
    model[("sym_data[0]", "core_clk", "max")]["arrival"] += 60.0
    _, failures = check_views.compare_arcs(model, arcs("views_routed.arcs"))
    assert failures == ["sym_data[0] clock to output max at core_clk: model 4562.0 ps, layout 4500.0 ps, "
                        "+62.0 ps over the 45.0 ps allowed"]


def test_missing_arc_fails():
    model = arcs("views_model.arcs")
    del model[("gram_data[0]", "core_clk", "min")]
    _, failures = check_views.compare_arcs(model, arcs("views_routed.arcs"))
    assert failures == ["gram_data[0] min at core_clk: the layout has the arc, the model not"]


def test_unparsed_arc_line_fails():
    lines = (CASES / "views_routed.arcs").read_text().splitlines()
    with pytest.raises(check_views.CheckError, match="unparsed arc line"):
        check_views.read_arcs(lines[:1] + ["ARC|gram_data[0]|input|max"] + lines[1:], "garbled")
    with pytest.raises(check_views.CheckError, match="ends early"):
        check_views.read_arcs(lines[:-1], "cut")


# CONSTRAINTS COPY

def test_model_constraints_replace_bounds():
    text, bounds, holds = check_views.model_constraints((ROOT / "flow" / "seedeater_func.sdc").read_text())
    assert (bounds, holds) == (3, 3)
    assert "-ignore_clock_latency" not in text
    assert "set_driving_cell" not in text
    assert "set_false_path -hold" not in text
    assert "set_false_path -from [get_clocks core_clk] -to [get_clocks ctl_clk]" in text
    assert "set asynchronous_inputs [get_ports {core_rst_n ctl_rst_n scan_en test_mode}]" in text


def test_constraints_without_bounds_fail():
    text = (ROOT / "flow" / "seedeater_func.sdc").read_text()
    kept = "".join(line for line in text.splitlines(keepends=True) if not line.startswith("set_max_delay"))
    with pytest.raises(check_views.SdcError, match="found 0 latency-free bounds"):
        check_views.model_constraints(kept)


def test_bound_over_two_lines_fails():
    text = (ROOT / "flow" / "seedeater_func.sdc").read_text()
    split = text.replace("set_max_delay -ignore_clock_latency 9.259 -from $reset_ports",
                         "set_max_delay -ignore_clock_latency 9.259 \\\n    -from $reset_ports")
    with pytest.raises(check_views.SdcError, match="not a one-line set_max_delay"):
        check_views.model_constraints(split)


# WAIVERS

def test_waived_arc_passes_within_its_bound():
    model = arcs("views_model.arcs")
    model[("sym_data[0]", "core_clk", "max")]["arrival"] += 60.0
    waivers = {("slow", "sym_data[0]", "core_clk", "clock to output max"): (70.0, "timers differ")}
    rows, failures = check_views.compare_arcs(model, arcs("views_routed.arcs"), waivers, "slow")
    assert not failures
    assert [row[7] for row in rows if row[0] == "sym_data[0]"] == [(70.0, "timers differ"), None]


def test_waived_arc_fails_beyond_its_bound_or_on_the_other_side():
    model = arcs("views_model.arcs")
    model[("sym_data[0]", "core_clk", "max")]["arrival"] += 60.0
    waivers = {("slow", "sym_data[0]", "core_clk", "clock to output max"): (50.0, "timers differ")}
    _, failures = check_views.compare_arcs(model, arcs("views_routed.arcs"), dict(waivers), "slow")
    assert failures == ["sym_data[0] clock to output max at core_clk: model 4562.0 ps, layout 4500.0 ps, "
                        "+62.0 ps, outside the waiver's 0 to +50.0 ps"]
    model[("sym_data[0]", "core_clk", "max")]["arrival"] -= 120.0
    waivers = {("slow", "sym_data[0]", "core_clk", "clock to output max"): (70.0, "timers differ")}
    _, failures = check_views.compare_arcs(model, arcs("views_routed.arcs"), waivers, "slow")
    assert len(failures) == 1 and "outside the waiver's 0 to +70.0 ps" in failures[0]


def test_unused_waiver_fails():
    waivers = {("slow", "sym_ready", "core_clk", "hold min"): (60.0, "timers differ")}
    _, failures = check_views.compare_arcs(arcs("views_model.arcs"), arcs("views_routed.arcs"), waivers, "slow")
    assert failures == ["waiver for sym_ready hold min at core_clk matches no arc"]


def test_waiver_file(tmp_path):
    good = tmp_path / "good.tsv"
    good.write_text("# corner\tport\tclock\tarc\tbound\treason\nslow\tsym_ready\tcore_clk\thold min\t60\ttimers differ\n")
    assert check_views.read_waivers(good) == {("slow", "sym_ready", "core_clk", "hold min"): (60.0, "timers differ")}
    bad = tmp_path / "bad.tsv"
    bad.write_text("slow\tsym_ready\tcore_clk\thold min\tsixty\ttimers differ\n")
    with pytest.raises(check_views.CheckError, match="unparsed waiver line"):
        check_views.read_waivers(bad)
    no_reason = tmp_path / "no_reason.tsv"
    no_reason.write_text("slow\tsym_ready\tcore_clk\thold min\t60\t \n")
    with pytest.raises(check_views.CheckError, match="a reason"):
        check_views.read_waivers(no_reason)
