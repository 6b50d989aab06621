#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

UNCERTAINTY_SHARE = 0.03
UNCERTAINTY_FLOOR = 0.278  # ns
FLOOR = 0.75
STAGES = 6
CLOCK = "core_clk"

# Row kinds that the sign-off timing facts hold. Only slack and clock rows are
# read; any other first field is taken as a garbled line.
KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin", "nearest",
    "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink", "slack",
    "unannotated", "warning", "width", "worst",
}
SCAN_PINS = {"SCD", "SCE"}
STAGE = re.compile(r"^ep(\d\d)_")
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")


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
    """Stage number of a setup endpoint, or None where it is not an element-pipeline register's data pin."""
    instance, _, terminal = pin.rpartition("/")
    if not instance.startswith("u_core.") or terminal in SCAN_PINS:
        return None
    match = STAGE.match(instance.rsplit(".", 1)[-1])
    return int(match.group(1)) if match else None


def read_facts(path, expected):
    worst = {}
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
            stage = stage_of(endpoint)
            if stage is None:
                continue
            count = worst.get(stage, (None, None, None, 0))[3] + 1
            if stage not in worst or slack < worst[stage][0]:
                worst[stage] = (slack, endpoint, startpoint, count)
            else:
                worst[stage] = worst[stage][:3] + (count,)

    if not ended:
        raise ReportError(f"{path}: no end row, so the report is cut short")
    if period is None:
        raise ReportError(f"{path}: no clock row for {CLOCK}")
    if abs(period - expected) > 0.001:
        raise ReportError(f"{path}: {CLOCK} is timed at {period} ns, not the {expected:.3f} ns given by --period")
    return worst


def period_ns(text):
    value = float(text)
    if not value > 0:
        raise argparse.ArgumentTypeError(f"period {text} ns is not positive")
    return value


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of each element-pipeline stage against the balance window.")
    parser.add_argument("out_dir", help="output folder of a sign-off run that timed the layout")
    parser.add_argument("--period", type=period_ns, required=True, help="core clock period of the speed grade in ns")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow", help="corner folder prefix")
    parser.add_argument("--stages", type=int, default=STAGES)
    parser.add_argument("--endpoints", help="file to take the worst endpoint of each stage, one pin a line")
    args = parser.parse_args()

    low, high = window(args.period)
    try:
        path = facts_file(args.out_dir, args.mode, args.corner)
        worst = read_facts(path, args.period)
    except (ReportError, OSError, UnicodeDecodeError) as error:
        print(f"balance: FAIL {error}")
        sys.exit(1)

    print(f"balance: {path}")
    print(f"A path belongs to stage epNN when it ends at the data pin of a register under u_core whose name starts "
          f"with epNN_ (scan pins left out). Window {low:.3f} to {high:.3f} ns of setup slack, "
          f"that is {100 * FLOOR:.0f}% to 100% of {args.period:.3f} ns less {uncertainty(args.period):.3f} ns uncertainty.")
    print(f"{'stage':<6} {'endpoints':>9} {'worst ns':>9} {'in window':<9}  endpoint <- startpoint")

    failures = 0
    for stage in range(1, args.stages + 1):
        label = f"ep{stage:02d}"
        if stage not in worst:
            print(f"{label:<6} {0:>9} {'-':>9} {'no path':<9}")
            failures += 1
            continue
        slack, endpoint, startpoint, count = worst[stage]
        inside = low <= slack <= high
        failures += not inside
        print(f"{label:<6} {count:>9} {slack:>9.3f} {'yes' if inside else 'NO':<9}  {endpoint} <- {startpoint}")
    if args.endpoints:
        pins = [worst[stage][1] for stage in range(1, args.stages + 1) if stage in worst]
        Path(args.endpoints).write_text("".join(pin + "\n" for pin in pins))
    extra = sorted(s for s in worst if s > args.stages or s < 1)
    for stage in extra:
        print(f"ep{stage:02d}   registers found beyond the {args.stages} planned stages")
        failures += 1

    print(f"balance: {'FAIL' if failures else 'PASS'}, {failures} stages outside the window, without a path or unplanned")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
