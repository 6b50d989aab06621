import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_sram_trace.py"
HEADER = "sram trace, sampled 1.000 ns before each rising core_clk edge"
PROBE = "sram_trace_tb.bench.dut.{}.u_pin_probe"
IDLE = "clk=1 men=0 wen=0 ren=0 dly=1 addr=h000 din=bxxxx bm=hf bist=00000 baddr=h000 bdin=h0 bbm=h0"
READ = "clk=1 men=1 wen=0 ren=1 dly=1 addr=h005 din=bxxxx bm=hf bist=00000 baddr=h000 bdin=h0 bbm=h0"
WRITE = "clk=1 men=1 wen=1 ren=0 dly=1 addr=h005 din=h3 bm=hf bist=00000 baddr=h000 bdin=h0 bbm=h0"


def trace_lines(instances=("u_bank[0].u_macro", "u_bank[1].u_macro"), end=10, escaped=False):
    lines = [HEADER]
    for name in instances:
        probe = PROBE.format("\\" + name + " " if escaped else name)
        lines += [f"1 {probe} {IDLE}", f"4 {probe} {WRITE}", f"5 {probe} {READ}", f"6 {probe} {IDLE}"]
    lines.append(f"end {end}")
    return lines


def compare(tmp_path, rtl, netlist, macros=2, min_cycles=10):
    paths = []
    for name, lines in (("rtl.trace", rtl), ("netlist.trace", netlist)):
        path = tmp_path / name
        if lines is not None:
            path.write_text("\n".join(lines) + "\n" if lines else "")
        paths.append(str(path))
    command = [sys.executable, str(SCRIPT), *paths, "--macros", str(macros), "--min-cycles", str(min_cycles)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_equal_traces_pass_with_escaped_netlist_names(tmp_path):
    result = compare(tmp_path, trace_lines(), trace_lines(escaped=True))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "sram trace: PASS" in result.stdout


def test_changed_address_fails_at_its_cycle(tmp_path):
    netlist = trace_lines()
    netlist[3] = netlist[3].replace("addr=h005", "addr=h009")
    result = compare(tmp_path, trace_lines(), netlist)
    assert result.returncode == 1
    assert "1 instance-cycles differ" in result.stdout
    assert "cycle 5 u_bank[0].u_macro addr: RTL h005, netlist h009 (different value)" in result.stdout


def test_unknown_where_rtl_is_known_fails(tmp_path):
    netlist = trace_lines()
    netlist[2] = netlist[2].replace("din=h3", "din=b0x11")
    result = compare(tmp_path, trace_lines(), netlist)
    assert result.returncode == 1
    assert "din: RTL h3, netlist b0x11 (unknown where the RTL is known)" in result.stdout


def test_known_where_rtl_is_unknown_fails(tmp_path):
    netlist = trace_lines()
    netlist[1] = netlist[1].replace("din=bxxxx", "din=h0")
    result = compare(tmp_path, trace_lines(), netlist)
    assert result.returncode == 1
    assert "(known where the RTL is unknown)" in result.stdout


def test_missing_empty_and_unfinished_traces_fail(tmp_path):
    for netlist, message in ((None, "No such file"), ([], "empty or without its header"),
                             (trace_lines()[:-1], "no end line")):
        result = compare(tmp_path, trace_lines(), netlist)
        assert result.returncode == 1
        assert message in result.stdout, result.stdout


def test_short_trace_fails(tmp_path):
    result = compare(tmp_path, trace_lines(end=8), trace_lines(end=8))
    assert result.returncode == 1
    assert "trace is short: 8 cycles, at least 10 expected" in result.stdout


def test_different_lengths_fail(tmp_path):
    result = compare(tmp_path, trace_lines(end=12), trace_lines(end=11))
    assert result.returncode == 1
    assert "traces end at different cycles: RTL 12, netlist 11" in result.stdout


def test_missing_instance_fails(tmp_path):
    result = compare(tmp_path, trace_lines(), trace_lines(instances=("u_bank[0].u_macro",)))
    assert result.returncode == 1
    assert "netlist trace holds 1 SRAM instances, not 2" in result.stdout
    assert "u_bank[1].u_macro is only in the RTL trace" in result.stdout


def test_unparsed_line_fails(tmp_path):
    netlist = trace_lines()
    netlist.insert(2, "garbled")
    result = compare(tmp_path, trace_lines(), netlist)
    assert result.returncode == 1
    assert "unparsed line 'garbled'" in result.stdout


def test_macro_never_enabled_fails(tmp_path):
    idle = [line for line in trace_lines() if " 4 " not in f" {line} " and " 5 " not in f" {line} "]
    result = compare(tmp_path, idle, idle)
    assert result.returncode == 1
    assert "u_bank[0].u_macro is never enabled in the RTL trace" in result.stdout
