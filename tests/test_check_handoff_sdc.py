from pathlib import Path

import pytest

from scripts.check_handoff_sdc import (CheckError, compare_reports, forbidden, judge_mode, old_files, parse_report,
                                       worst_by_group)

CASE = Path(__file__).resolve().parent / "cases" / "handoff_sdc" / "func.rpt"


def report(text=None):
    return parse_report(CASE.read_text() if text is None else text, "case")


def test_report_is_read():
    read = report()
    assert read["clocks"] == {"core_clk": 8.68, "ctl_clk": 26.042}
    assert read["cases"] == {"scan_en": "0", "test_mode": "0"}
    assert read["sections"]["worst"][0] == "worst slack max 0.4948"


def test_worst_slack_by_group():
    worst = worst_by_group(report())
    assert worst[("setup", "core_clk")] == 0.4948
    assert worst[("setup", "path delay")] == 7.537
    assert worst[("hold", "core_clk")] == 0.1839
    assert worst[("hold", "asynchronous")] == 1.0048


def test_func_mode_passes():
    assert judge_mode(report(), "func", "8.680") == []


def test_func_read_as_shift_fails():
    problems = judge_mode(report(), "shift", "8.680")
    assert "core_clk at 8.680 ns, not 40.000 ns" in problems
    assert "case analysis on test_mode is 0, not 1" in problems


def test_missing_case_fails():
    text = CASE.read_text().replace("case scan_en 0\n", "")
    assert "case analysis on scan_en is none, not 0" in judge_mode(report(text), "func", "8.680")


def test_same_report_compares_alike():
    compared, problems = compare_reports(report(), report())
    assert problems == []
    assert compared > 50


def test_timer_notes_are_left_out():
    text = CASE.read_text().replace("section worst\n", "section worst\n[INFO EST-0332] a note\n")
    assert compare_reports(report(text), report())[1] == []


def test_changed_slack_is_found():
    text = CASE.read_text().replace("worst slack max 0.4948", "worst slack max 0.4947")
    _, problems = compare_reports(report(text), report())
    assert len(problems) == 1
    assert problems[0].startswith("section worst line 1")


def test_cut_report_fails():
    text = CASE.read_text().replace("\nend\n", "\n")
    with pytest.raises(CheckError, match="ends early"):
        report(text)


def test_missing_section_fails():
    text = CASE.read_text().replace("section resets\n", "")
    with pytest.raises(CheckError, match="no section resets"):
        report(text)


def test_empty_timing_section_fails():
    lines = CASE.read_text().splitlines()
    start = lines.index("section worst")
    text = "\n".join(lines[:start + 1] + lines[start + 5:]) + "\n"
    with pytest.raises(CheckError, match="section worst is empty"):
        report(text)


def test_unknown_header_line_fails():
    with pytest.raises(CheckError, match="not understood"):
        report("clock core_clk 8.68\n" + CASE.read_text())


def test_written_constraints_pass():
    text = ("create_clock -name core_clk -period 8.6800 [get_ports {core_clk}]\n"
            "create_generated_clock -name half -source [get_ports {core_clk}] -divide_by 2 [get_pins {u_div/Q}]\n"
            "set_false_path -hold -from [get_clocks {core_clk}] -comment {Hold between asynchronous edges}\n")
    assert forbidden(text) == []


def test_first_written_files_fail():
    func, shift = old_files("source /opt/signoff/sdc.tcl\nset mode $::env(SDC_MODE)\n", "8.680")
    assert func.startswith("set CORE_PERIOD_NS 8.680\n")
    assert shift.startswith("set SDC_MODE shift\nset CORE_PERIOD_NS 8.680\n")
    words = {word for _, word in forbidden(shift)}
    assert words == {"SDC_MODE", "env(", "source", "/opt/"}
    assert (1, "SDC_MODE") in forbidden(shift)


def test_tool_banner_is_caught():
    assert forbidden("# generated-by: timer 1.0 source=0123abc\n") == [(1, "source")]
