#!/usr/bin/env python3
"""Sort the near and failing endpoints of flow/slack_classes.tcl by path class."""

import argparse
import re
import sys
from collections import OrderedDict

# The first class whose start and end patterns both match takes the path.
CLASSES = OrderedDict([
    ("ep01 SRAM read", (r"u_factor_bank\[\d+\]\.u_macro/A_DOUT", r"u_queue\.ep01_rdata")),
    ("ep02 bank queue to lanes", (r"u_queue\.ep01_rdata", r"u_lane\.ep02_")),
    ("broadcast registers", (r"u_lanes\.bc_", r".")),
    ("sequencer to lanes", (r"u_sequencer\.", r"u_lanes\.")),
    ("sequencer word map", (r"u_sequencer\.", r"u_sequencer\.")),
    ("back-substitution loop", (r"u_slice\.", r"u_slice\.")),
    ("reciprocal", (r"u_recip\.|u_expander\.", r"u_recip\.")),
    ("lane stages", (r"u_lanes\.", r"u_lanes\.")),
])
LINE = re.compile(r"^(-?\d+\.\d+) (\S+) (\S+) (\S+)$")


def classify(start, end):
    for name, (start_pattern, end_pattern) in CLASSES.items():
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def read(path):
    period, rows = None, []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("period "):
                period = float(line.split()[1])
                continue
            found = LINE.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            rows.append((float(found.group(1)), found.group(2), found.group(3)))
    if period is None:
        raise ValueError(f"{path}: no period line")
    return period, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        period, rows = read(args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"slack_classes: {error}")
    table = OrderedDict((name, []) for name in list(CLASSES) + ["other"])
    for slack, start, end in rows:
        table[classify(start, end)].append((slack, start, end))
    print(f"core_clk at {period:.3f} ns, {len(rows)} endpoints listed")
    print(f"{'class':28} {'endpoints':>9} {'failing':>8} {'worst ns':>9}  worst path")
    for name, paths in table.items():
        if not paths:
            continue
        worst = min(paths)
        failing = sum(1 for path in paths if path[0] < 0)
        print(f"{name:28} {len(paths):9} {failing:8} {worst[0]:9.3f}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
