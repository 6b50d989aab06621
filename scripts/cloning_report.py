#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

SCAN_PINS = {"SCD", "SCE"}


# LEF
def read_lef_pins(paths):
    """Signal pin directions of each macro: {macro: {pin: direction}}."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    macros[macro][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    macros[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del macros[macro][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def is_repeater(pins):
    """A buffer, inverter or delay cell: one signal input, one output."""
    directions = list(pins.values())
    return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1 and len(directions) == 2


def is_register(pins):
    return pins.get("CLK") == "INPUT" and pins.get("Q") == "OUTPUT"


# REFERENCE
FLOP_CELL = re.compile(r"^\s*\\?\$(a|s|al)?dff(e|sr|sre)?\s")
WIDTH = re.compile(r"\.WIDTH\(32'd(\d+)\)")
Q_PIN = re.compile(r"\.Q\((.*?)\)\s*\)?\s*;?\s*$")
DECLARATION = re.compile(r"^\s*(wire|reg|input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
SELECT = re.compile(r"^(\\\S+|[\w$.]+)\s*(\[(\d+)(:(\d+))?\])?$")


def plain(name):
    """A Verilog or DEF name without escapes, so that both spellings compare."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def read_reference_registers(path, pattern):
    """Register bits of a word-level netlist whose names match the pattern."""
    widths = {}
    bits = []
    in_flop = False
    width = 1
    with open(path) as reference:
        for line in reference:
            declaration = DECLARATION.match(line)
            if declaration:
                high = int(declaration.group(3)) if declaration.group(3) else 0
                low = int(declaration.group(4)) if declaration.group(4) else 0
                widths[plain(declaration.group(5))] = (high, low, declaration.group(2) is not None)
                continue
            if FLOP_CELL.match(line):
                in_flop = True
                width = 1
                continue
            if not in_flop:
                continue
            found = WIDTH.search(line)
            if found:
                width = int(found.group(1))
            found = Q_PIN.search(line)
            if found:
                in_flop = False
                bits.extend(expand_bits(found.group(1), widths))
    return [bit for bit in bits if pattern.search(bit)]


def expand_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{} ").split(",")]
    else:
        parts = [expression]
    bits = []
    for part in parts:
        found = SELECT.match(part)
        if not found:
            continue
        name = plain(found.group(1))
        if found.group(3) is not None:
            high = int(found.group(3))
            low = int(found.group(5)) if found.group(5) is not None else high
            vector = True
        else:
            high, low, vector = widths.get(name, (0, 0, False))
        if not vector:
            bits.append(name)
            continue
        step = -1 if high >= low else 1
        bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
    return bits


# DEF
def read_def(path):
    """Components {name: master} and nets as lists of (instance, pin)."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                components[plain(statement[1])] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                nets[plain(statement[1])] = net_pins(statement)
            statement = []
    return components, nets


def net_pins(words):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((plain(words[index + 1]), words[index + 2]))
        index += 4
    return pins


# LOADS
class Layout:
    def __init__(self, components, nets, macros):
        self.components = components
        self.macros = macros
        self.loads = {}
        self.output_net = {}
        for net, pins in nets.items():
            loads = []
            for instance, pin in pins:
                if instance == "PIN":
                    loads.append((instance, pin))
                    continue
                direction = self.pins_of(instance).get(pin)
                if direction == "OUTPUT":
                    self.output_net[(instance, pin)] = net
                elif direction == "INPUT":
                    loads.append((instance, pin))
            self.loads[net] = loads

    def pins_of(self, instance):
        return self.macros.get(self.components.get(instance), {})

    def count_loads(self, instance, seen=None):
        """Load pins behind the register's outputs, through repeaters; scan
        pins of the chain do not count."""
        seen = set() if seen is None else seen
        count = 0
        for pin, direction in self.pins_of(instance).items():
            net = self.output_net.get((instance, pin))
            if direction != "OUTPUT" or net is None or net in seen:
                continue
            seen.add(net)
            for load, load_pin in self.loads.get(net, []):
                if load_pin in SCAN_PINS:
                    continue
                if load != "PIN" and is_repeater(self.pins_of(load)):
                    count += self.count_loads(load, seen)
                elif load == "PIN" or "OUTPUT" in self.pins_of(load).values():
                    count += 1
        return count


CLONE_SUFFIX = re.compile(r"_clone(\d+)$")


def register_bit(instance):
    """The RTL bit that a register instance holds: the name before the cell
    tag (u.q[3]$_DFF_P_), with a copy's _cloneN taken off."""
    return CLONE_SUFFIX.sub("", instance).split("$")[0]


def copy_order(instance):
    found = CLONE_SUFFIX.search(instance)
    return int(found.group(1)) if found else 0


# CLONING LOG
def read_clone_log(path):
    """Rows of the cloning step by RTL bit, and its summary figures."""
    rows = {}
    summary = {}
    columns = None
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words:
                columns = None
                continue
            if words[0] == "register":
                columns = words
                continue
            if columns and len(words) == len(columns):
                row = dict(zip(columns, words))
                rows[register_bit(plain(row["register"]))] = row
                continue
            found = re.search(r"worst setup slack after cloning.*?(-?\d+\.\d+) ns", line)
            if found:
                summary["slack_after_ns"] = float(found.group(1))
    return rows, summary


def slack(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def format_slack(value):
    return "-" if value is None else "%.3f" % value


# PROOFS
# A link report is the equivalence checker's report.json of one job; a
# sign-off report is the report.json of a sign-off run, read for its equiv
# check. Only a decided pass counts, so an undecided link fails as well.
PROOF_KINDS = ("link", "signoff")


def proof_argument(text):
    kind, _, path = text.partition(":")
    if kind not in PROOF_KINDS or not path:
        raise argparse.ArgumentTypeError("%s is not KIND:FILE with KIND one of %s" % (text, ", ".join(PROOF_KINDS)))
    return kind, path


def read_proof(kind, path, layout_hash):
    """(passed, text, notes) of one proof report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return False, "cannot be read: %s" % error, []
    if not isinstance(report, dict):
        return False, "holds no report", []
    if kind == "link":
        return link_verdict(report)
    return signoff_verdict(report, layout_hash)


def link_verdict(report):
    verdict = report.get("verdict")
    code = report.get("exit_code")
    comparison = report.get("comparison") if isinstance(report.get("comparison"), dict) else {}
    text = "%s, exit %s" % (verdict or "no verdict", "missing" if code is None else code)
    if "compare_points_compared" in comparison:
        text += ", %s of %s compare points" % (
            comparison["compare_points_compared"], comparison.get("compare_points_comparable"))
    passed = verdict == "EQUIVALENT" and code == 0
    if not passed and report.get("why"):
        text += ": %s" % report["why"]
    assumes = report.get("assumes")
    return passed, text, assumes if isinstance(assumes, list) else []


def signoff_verdict(report, layout_hash):
    checks = report.get("checks")
    check = checks.get("equiv") if isinstance(checks, dict) else None
    if not isinstance(check, dict):
        return False, "the run holds no equiv check", []
    status = check.get("status")
    items = check.get("items") if isinstance(check.get("items"), list) else []
    failing = ["%s %s" % (item.get("name"), item.get("status")) for item in items
               if not isinstance(item, dict) or item.get("status") != "pass"]
    text = "equiv check %s, %d items" % (status or "without a status", len(items))
    passed = status == "pass" and bool(items) and not failing
    if failing:
        text += ", not passed: %s" % ", ".join(failing)
    elif not items:
        text += ", so nothing was proved"
    inputs = report.get("inputs")
    hashes = inputs.values() if isinstance(inputs, dict) else []
    if layout_hash not in hashes:
        passed = False
        text += ", but the run did not read this DEF"
    notes = check.get("notes")
    return passed, text, notes if isinstance(notes, list) else []


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# REPORT
def build_report(args):
    macros = read_lef_pins(args.lef)
    pattern = re.compile(args.pattern)
    rtl_bits = read_reference_registers(args.reference, pattern)
    components, nets = read_def(args.layout)
    layout = Layout(components, nets, macros)
    log_rows, log_summary = read_clone_log(args.clone_log)

    copies = defaultdict(list)
    for instance, master in components.items():
        if is_register(macros.get(master, {})) and pattern.search(register_bit(instance)):
            copies[register_bit(instance)].append(instance)

    lines = [
        "%-44s %-52s %6s %10s %10s" % ("register", "copy", "loads", "before_ns", "after_ns"),
    ]
    missing = []
    over_limit = []
    largest = 0
    copy_count = 0
    worst_before = None
    worst_after = None
    for bit in sorted(rtl_bits, key=natural_key):
        row = log_rows.get(bit, {})
        before = slack(row.get("slack_ns"))
        after = slack(row.get("slack_after_ns"))
        if before is not None:
            worst_before = before if worst_before is None else min(worst_before, before)
        if after is not None:
            worst_after = after if worst_after is None else min(worst_after, after)
        if bit not in copies:
            missing.append(bit)
            lines.append("%-44s %-52s %6s %10s %10s" % (bit, "(missing)", "-", format_slack(before), format_slack(after)))
            continue
        for index, instance in enumerate(sorted(copies[bit], key=copy_order)):
            loads = layout.count_loads(instance)
            largest = max(largest, loads)
            copy_count += 1
            if loads > args.limit:
                over_limit.append((instance, loads))
            lines.append("%-44s %-52s %6d %10s %10s" % (
                bit if index == 0 else "", instance, loads,
                format_slack(before) if index == 0 else "", format_slack(after) if index == 0 else ""))

    unexpected = sorted(set(copies) - set(rtl_bits), key=natural_key)
    if worst_after is None:
        worst_after = log_summary.get("slack_after_ns")

    lines.append("")
    lines.append("registers in the RTL %d, in the layout %d, missing %d" % (
        len(rtl_bits), len(rtl_bits) - len(missing), len(missing)))
    lines.append("copies %d, of which clones %d" % (copy_count, copy_count - (len(rtl_bits) - len(missing))))
    lines.append("largest load count per copy %d (limit %d), over the limit %d" % (largest, args.limit, len(over_limit)))
    lines.append("worst slack before cloning %s ns, after cloning %s ns" % (
        format_slack(worst_before), format_slack(worst_after)))
    for bit in unexpected:
        lines.append("note: %s is a register of the layout that the RTL lacks" % bit)
    for bit in missing:
        lines.append("FAIL: %s has no register in the layout" % bit)
    for instance, loads in over_limit:
        lines.append("FAIL: %s drives %d load pins, over the limit of %d" % (instance, loads, args.limit))
    if not rtl_bits:
        lines.append("FAIL: the reference holds no register that matches %s" % args.pattern)

    layout_hash = file_hash(args.layout)
    failed_proofs = []
    for kind, path in args.proofs:
        passed, text, notes = read_proof(kind, path, layout_hash)
        lines.append("proof %s %s: %s" % (kind, path, text))
        lines.extend("note: %s" % note for note in notes)
        if not passed:
            failed_proofs.append(path)
    for path in failed_proofs:
        lines.append("FAIL: the proof in %s is not a pass" % path)
    failed = bool(missing or over_limit or not rtl_bits or failed_proofs)
    lines.append("cloning report %s" % ("FAILED" if failed else "passed"))
    return lines, failed


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(
        description="Broadcast registers of the RTL, their copies in the layout, load pins and slack")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--reference", required=True, help="word-level netlist of the RTL")
    parser.add_argument("--clone-log", required=True, help="report of the cloning step")
    parser.add_argument("--pattern", default=r"(^|\.)bc_", help="names of the broadcast registers")
    parser.add_argument("--limit", type=int, default=32, help="load pins allowed per copy")
    parser.add_argument("--proof", dest="proofs", type=proof_argument, action="append", required=True,
                        metavar="KIND:FILE", help="report of a proof that the copies rest on, link:FILE for an "
                        "equivalence job, signoff:FILE for a sign-off run's equiv check; repeatable")
    parser.add_argument("--out", help="file for the report")
    args = parser.parse_args()

    lines, failed = build_report(args)
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        lines = lines[lines.index("") + 1:]
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
