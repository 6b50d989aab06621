#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

UNCERTAINTY_SHARE = 0.03
UNCERTAINTY_FLOOR = 0.278  # ns
FLOOR = 0.75
RANKS = 6
BANK_STAGE = RANKS + 1
BANKS = 6
CLOCK = "core_clk"

# Row kinds that the sign-off timing facts hold. Only slack and clock rows are
# read; any other first field is taken as a garbled line.
KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin", "nearest",
    "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink", "slack",
    "unannotated", "warning", "width", "worst",
}
SCAN_PINS = {"SCD", "SCE"}
RANK = re.compile(r"^ep(\d\d)_")
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")

# Bank stage endpoints
QUEUE = re.compile(r"^u_core\.g_queue\[(\d+)\]\.u_queue\.queue_(?:data|addr|half)[01](?:\[\d+\])?(?:\$.*)?$")
MACRO = re.compile(r"^u_core\.u_factor_bank\[(\d+)\]\.u_macro$")
MACRO_PIN = re.compile(r"^(A_DIN|A_ADDR|A_BM)\[\d+\]$|^(A_MEN|A_WEN|A_REN)$")
MACRO_GROUPS = {"A_DIN": "data", "A_ADDR": "address", "A_BM": "mask", "A_MEN": "enable", "A_WEN": "enable",
                "A_REN": "enable"}
GROUPS = ("queue", "data", "address", "mask", "enable")

BANK_RULE = (
    "The path into the factor banks is judged as stage 7 of its own, not folded into ep06, so that the long "
    "ep05-to-ep06 path cannot hide a short path into the banks."
)


class ReportError(Exception):
    pass


def uncertainty(period):
    """Setup uncertainty: 3% of the period rounded up to the picosecond, never below the specification's 0.278 ns."""
    picoseconds = math.ceil(round(1000 * UNCERTAINTY_SHARE * period, 6))
    return max(picoseconds / 1000, UNCERTAINTY_FLOOR)


def window(period):
    usable = period - uncertainty(period)
    return 0.0, usable * (1 - FLOOR)


def facts_file(out_dir, mode, corner):
    folder = Path(out_dir) / "timing" / mode
    corners = sorted(p for p in folder.glob(f"{corner}*") if p.is_dir()) if folder.is_dir() else []
    if len(corners) != 1:
        raise ReportError(f"expected one {corner} corner under {folder}, found {len(corners)}")
    path = corners[0] / "sta.tsv"
    if not path.is_file():
        raise ReportError(f"no timing report {path}")
    return path


def stage_of(pin):
    """Stage, group and bank of a setup endpoint, or None where it belongs to no stage. Group and bank are None
    for an epNN_ register."""
    instance, _, terminal = pin.rpartition("/")
    macro = MACRO.match(instance)
    if macro:
        match = MACRO_PIN.match(terminal)
        if not match:
            return None
        return BANK_STAGE, MACRO_GROUPS[match.group(1) or match.group(2)], int(macro.group(1))
    if not instance.startswith("u_core.") or terminal in SCAN_PINS:
        return None
    queue = QUEUE.match(instance)
    if queue:
        return BANK_STAGE, "queue", int(queue.group(1))
    match = RANK.match(instance.rsplit(".", 1)[-1])
    return (int(match.group(1)), None, None) if match else None


def keep_worst(table, key, slack, endpoint, startpoint):
    count = table[key][3] + 1 if key in table else 1
    if key not in table or slack < table[key][0]:
        table[key] = (slack, endpoint, startpoint, count)
    else:
        table[key] = table[key][:3] + (count,)


def read_facts(path, expected):
    """Worst setup path of each stage and of each group of the bank stage, the (group, bank) pairs seen and the
    ranks beyond the planned ones."""
    worst = {}
    groups = {}
    seen = set()
    unplanned = set()
    period = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if ended:
            raise ReportError(f"{where}: line after the end row")
        if fields[0] not in KINDS:
            raise ReportError(f"{where}: cannot parse {line[:80]!r}")

        if fields[0] == "end":
            ended = True
        elif fields[0] == "clock":
            if len(fields) < 3 or not NUMBER.fullmatch(fields[2]):
                raise ReportError(f"{where}: cannot parse clock row {line[:80]!r}")
            if fields[1] == CLOCK:
                period = float(fields[2])
        elif fields[0] == "slack":
            if (len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1")
                    or not NUMBER.fullmatch(fields[4]) or not fields[5]):
                raise ReportError(f"{where}: cannot parse slack row {line[:80]!r}")
            side, role, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if side != "max" or role != "setup":
                continue
            found = stage_of(endpoint)
            if found is None:
                continue
            stage, group, bank = found
            if group is None and not 1 <= stage <= RANKS:
                unplanned.add(stage)
                continue
            keep_worst(worst, stage, slack, endpoint, startpoint)
            if group:
                keep_worst(groups, group, slack, endpoint, startpoint)
                seen.add((group, bank))

    if not ended:
        raise ReportError(f"{path}: no end row, so the report is cut short")
    if period is None:
        raise ReportError(f"{path}: no clock row for {CLOCK}")
    if abs(period - expected) > 0.001:
        raise ReportError(f"{path}: {CLOCK} is timed at {period} ns, not the {expected:.3f} ns given by --period")
    return worst, groups, seen, unplanned


def period_ns(text):
    value = float(text)
    if not value > 0:
        raise argparse.ArgumentTypeError(f"period {text} ns is not positive")
    return value


def label(stage):
    return "banks" if stage == BANK_STAGE else f"ep{stage:02d}"


def share(slack, usable):
    return f"{100 * (usable - slack) / usable:.2f}%"


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup slack of each element-pipeline stage, the path into the factor banks as the last, "
                    "against the balance window.",
        epilog=BANK_RULE)
    parser.add_argument("out_dir", help="output folder of a sign-off run that timed the layout")
    parser.add_argument("--period", type=period_ns, required=True, help="core clock period of the speed grade in ns")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow", help="corner folder prefix")
    parser.add_argument("--endpoints", help="file to take the worst endpoint of each stage, one pin a line")
    args = parser.parse_args()

    low, high = window(args.period)
    usable = args.period - uncertainty(args.period)
    try:
        path = facts_file(args.out_dir, args.mode, args.corner)
        worst, groups, seen, unplanned = read_facts(path, args.period)
    except (ReportError, OSError, UnicodeDecodeError) as error:
        # An endpoint list left from an earlier run must not pass for this one.
        if args.endpoints:
            Path(args.endpoints).write_text("")
        print(f"balance: FAIL {error}")
        sys.exit(1)

    print(f"balance: {path}")
    print(f"A path belongs to stage epNN when it ends at the data pin of a register under u_core whose name starts "
          f"with epNN_ (scan pins left out). Stage 7 (banks) takes the paths into the factor banks, which end at the "
          f"data pins of the write-queue registers queue_data, queue_addr and queue_half under "
          f"u_core.g_queue[N].u_queue, or at the data, address, mask and enable pins of u_core.u_factor_bank[N].u_macro. "
          f"{BANK_RULE}")
    print(f"Window {low:.3f} to {high:.3f} ns of setup slack, that is {100 * FLOOR:.0f}% to 100% of "
          f"{args.period:.3f} ns less {uncertainty(args.period):.3f} ns uncertainty.")
    print(f"{'stage':<8} {'endpoints':>9} {'worst ns':>9} {'path':>7} {'in window':<9}  endpoint <- startpoint")

    failures = 0
    for stage in range(1, BANK_STAGE + 1):
        if stage not in worst:
            print(f"{label(stage):<8} {0:>9} {'-':>9} {'-':>7} {'no path':<9}")
            failures += 1
            continue
        slack, endpoint, startpoint, count = worst[stage]
        inside = low <= slack <= high
        failures += not inside
        print(f"{label(stage):<8} {count:>9} {slack:>9.3f} {share(slack, usable):>7} {'yes' if inside else 'NO':<9}  "
              f"{endpoint} <- {startpoint}")

    # BANK STAGE GROUPS
    # The groups are shown for the record. The stage is judged on its worst path alone.
    for group in GROUPS:
        if group in groups:
            slack, endpoint, startpoint, count = groups[group]
            print(f" {group:<7} {count:>9} {slack:>9.3f} {share(slack, usable):>7} {'':<9}  {endpoint} <- {startpoint}")
    missing = [f"{group} of bank {bank}" for bank in range(BANKS) for group in GROUPS if (group, bank) not in seen]
    if missing and BANK_STAGE in worst:
        print(f"banks    no endpoints for {', '.join(missing)}")
        failures += 1
    extra_banks = sorted({bank for _, bank in seen if bank >= BANKS})
    if extra_banks:
        print(f"banks    endpoints of unplanned banks {', '.join(str(bank) for bank in extra_banks)}")
        failures += 1

    if args.endpoints:
        pins = [worst[stage][1] for stage in range(1, BANK_STAGE + 1) if stage in worst]
        Path(args.endpoints).write_text("".join(pin + "\n" for pin in pins))
    for stage in sorted(unplanned):
        print(f"ep{stage:02d}     registers found beyond the {RANKS} planned ranks")
        failures += 1

    print(f"balance: {'FAIL' if failures else 'PASS'}, {failures} stages outside the window, without a path, "
          f"short of endpoints or unplanned")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
