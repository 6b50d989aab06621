#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = "sram trace, sampled"
LINE = re.compile(r"^(\d+) (\S+(?: \.\S+)?) (clk=\S+(?: \w+=\S+)+)$")
END = re.compile(r"^end (\d+)$")
PREFIX = "sram_trace_tb.bench.dut."
SUFFIX = ".u_pin_probe"
REPORT_LIMIT = 12


class TraceError(Exception):
    pass


def instance_name(path):
    # An escaped netlist name may be printed with its backslash and the
    # space that ends it, so both are dropped before the names are matched.
    name = path.replace("\\", "").replace(" ", "")
    if not name.startswith(PREFIX) or not name.endswith(SUFFIX):
        raise TraceError(f"probe {path} is not under {PREFIX}")
    return name[len(PREFIX):-len(SUFFIX)]


def read_trace(path):
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    changes = {}
    cycles = None
    with handle:
        first = handle.readline()
        if not first.startswith(HEADER):
            raise TraceError(f"{path}: empty or without its header line")
        for number, line in enumerate(handle, start=2):
            line = line.rstrip("\n")
            if cycles is not None:
                raise TraceError(f"{path}:{number}: text after the end line")
            end = END.match(line)
            if end:
                cycles = int(end.group(1))
                continue
            match = LINE.match(line)
            if not match:
                raise TraceError(f"{path}:{number}: unparsed line '{line[:80]}'")
            cycle = int(match.group(1))
            entries = changes.setdefault(instance_name(match.group(2)), [])
            if entries and cycle <= entries[-1][0]:
                raise TraceError(f"{path}:{number}: cycle {cycle} out of order")
            entries.append((cycle, match.group(3)))
    if cycles is None:
        raise TraceError(f"{path}: no end line, so the run did not finish")
    for name, entries in changes.items():
        if entries[0][0] != 1:
            raise TraceError(f"{path}: {name} starts at cycle {entries[0][0]}, not 1")
        if entries[-1][0] > cycles:
            raise TraceError(f"{path}: {name} has a line after the end cycle {cycles}")
    return changes, cycles


def pins(text):
    return dict(field.split("=", 1) for field in text.split())


def segments(reference, other, cycles):
    # Cycle ranges over which neither trace changes, with the pins of each.
    marks = sorted({cycle for cycle, _ in reference} | {cycle for cycle, _ in other})
    ref_index = other_index = 0
    for position, start in enumerate(marks):
        while ref_index + 1 < len(reference) and reference[ref_index + 1][0] <= start:
            ref_index += 1
        while other_index + 1 < len(other) and other[other_index + 1][0] <= start:
            other_index += 1
        stop = marks[position + 1] if position + 1 < len(marks) else cycles + 1
        yield start, stop, reference[ref_index][1], other[other_index][1]


def unknown(value):
    return any(character in "xzXZ" for character in value)


def classify(expected, found):
    # A bus is written in hex only while every bit is known, so the two forms
    # are compared bit by bit only where both are unknown.
    if unknown(found) and not unknown(expected):
        return "unknown where the RTL is known"
    if unknown(expected) and not unknown(found):
        return "known where the RTL is unknown"
    if any(want in "01" and got in "xzXZ" for want, got in zip(expected, found)):
        return "unknown where the RTL is known"
    return "different value"


def rtl_counts(entries, cycles):
    # Reads, writes, enabled cycles with an unknown address, and pin-cycles
    # known and unknown, over the RTL trace.
    reads = writes = unknown_address = known = unknown_pins = 0
    for index, (cycle, text) in enumerate(entries):
        length = (entries[index + 1][0] if index + 1 < len(entries) else cycles + 1) - cycle
        values = pins(text)
        enabled = values["men"] == "1"
        if enabled and values["wen"] == "1":
            writes += length
        elif enabled and values["ren"] == "1":
            reads += length
        if enabled and unknown(values["addr"]):
            unknown_address += length
        missing = sum(unknown(value) for pin, value in values.items() if pin != "clk")
        known += length * (len(values) - 1 - missing)
        unknown_pins += length * missing
    return reads, writes, unknown_address, known, unknown_pins


def main():
    parser = argparse.ArgumentParser(description="Compare the SRAM pin traces of the RTL and of a netlist cycle by cycle.")
    parser.add_argument("rtl")
    parser.add_argument("netlist")
    parser.add_argument("--macros", type=int, required=True, help="number of SRAM instances each trace must hold")
    parser.add_argument("--min-cycles", type=int, required=True, help="shortest trace taken as a whole run")
    args = parser.parse_args()

    try:
        rtl, rtl_cycles = read_trace(args.rtl)
        netlist, netlist_cycles = read_trace(args.netlist)
    except TraceError as error:
        print(f"sram trace: FAIL, {error}")
        return 1

    problems = []
    for label, trace, cycles in (("RTL", rtl, rtl_cycles), ("netlist", netlist, netlist_cycles)):
        if len(trace) != args.macros:
            problems.append(f"{label} trace holds {len(trace)} SRAM instances, not {args.macros}")
        if cycles < args.min_cycles:
            problems.append(f"{label} trace is short: {cycles} cycles, at least {args.min_cycles} expected")
    if rtl_cycles != netlist_cycles:
        problems.append(f"traces end at different cycles: RTL {rtl_cycles}, netlist {netlist_cycles}")
    for name in sorted(set(rtl) ^ set(netlist)):
        problems.append(f"{name} is only in the {'RTL' if name in rtl else 'netlist'} trace")

    # CYCLE BY CYCLE
    cycles = min(rtl_cycles, netlist_cycles)
    differences = []
    differing_cycles = {}
    known_total = unknown_total = 0
    print(f"{'instance':46} {'reads':>7} {'writes':>7} {'X address':>10} {'differing':>10}")
    for name in sorted(set(rtl) & set(netlist)):
        count = 0
        for start, stop, expected, found in segments(rtl[name], netlist[name], cycles):
            if start > cycles:
                break
            if expected == found:
                continue
            count += stop - start
            expected, found = pins(expected), pins(found)
            for pin in expected:
                if expected[pin] != found.get(pin):
                    differences.append((start, name, pin, expected[pin], found.get(pin, "missing")))
        differing_cycles[name] = count
        reads, writes, unknown_address, known, unknown_pins = rtl_counts(rtl[name], rtl_cycles)
        known_total += known
        unknown_total += unknown_pins
        print(f"{name:46} {reads:7} {writes:7} {unknown_address:10} {count:10}")
        if reads + writes == 0:
            problems.append(f"{name} is never enabled in the RTL trace, so the workload does not reach it")

    print(f"sram trace: {cycles} cycles of {len(rtl)} instances compared; of the sampled pins, "
          f"{known_total} are known in the RTL and {unknown_total} hold an unknown bit, which the netlist must match")
    if differences:
        differences.sort()
        total = sum(differing_cycles.values())
        problems.append(f"{total} instance-cycles differ; first differences:")
        for start, name, pin, expected, found in differences[:REPORT_LIMIT]:
            problems.append(f"  cycle {start} {name} {pin}: RTL {expected}, netlist {found} "
                            f"({classify(expected, found)})")

    if problems:
        print("sram trace: FAIL")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print("sram trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
