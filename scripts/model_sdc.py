#!/usr/bin/env python3
"""Write the block's constraints as the timing models are written and checked from them."""

import argparse
import sys
from pathlib import Path

# A timing model can't hold a raw-delay bound: its check arcs always have the
# block's clock latency taken off. The resets and test controls are timed
# instead as ordinary recovery/removal and setup/hold checks against each
# clock at the block's pin, and the clocks are made false to each other in
# place of the crossing bounds. Port budgets cancel in the views check, so
# the input delays below only have to be the same in every session.
CLOCKED_CHECKS = """
# ASYNCHRONOUS INPUTS AS CLOCKED CHECKS
set_false_path -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_false_path -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set asynchronous_inputs [get_ports {core_rst_n ctl_rst_n scan_en test_mode}]
set_input_delay {*}$core_outside -add_delay -max [expr {0.10 * $core_period}] $asynchronous_inputs
set_input_delay {*}$core_outside -add_delay -min 0.0 $asynchronous_inputs
set_input_delay {*}$ctl_outside -add_delay -max [expr {0.10 * $ctl_period}] $asynchronous_inputs
set_input_delay {*}$ctl_outside -add_delay -min 0.0 $asynchronous_inputs
"""


class SdcError(Exception):
    """Constraints that don't have the form this copy expects."""


def model_constraints(text):
    """The constraints without driving cells, raw-delay bounds and their hold false paths, with clocked checks added."""
    kept, bounds, holds = [], 0, 0
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        words = line.split()
        if words[:1] == ["set_driving_cell"]:
            continue
        if "-ignore_clock_latency" in words:
            if words[0] != "set_max_delay" or line.rstrip().endswith("\\"):
                raise SdcError(f"line {number}: a latency-free bound that is not a one-line set_max_delay")
            bounds += 1
            continue
        if words[:2] == ["set_false_path", "-hold"]:
            if line.rstrip().endswith("\\"):
                raise SdcError(f"line {number}: a hold false path over several lines")
            holds += 1
            continue
        kept.append(line)
    if not bounds or not holds:
        raise SdcError(f"found {bounds} latency-free bounds and {holds} hold false paths, expected both")
    if not any("core_outside" in line for line in kept) or not any("ctl_outside" in line for line in kept):
        raise SdcError("no core_outside or ctl_outside budget reference in the constraints")
    return "".join(kept) + CLOCKED_CHECKS, bounds, holds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text, bounds, holds = model_constraints(Path(args.sdc).read_text())
    except SdcError as error:
        sys.exit(f"model_sdc: {args.sdc}: {error}")
    Path(args.out).write_text(text)
    print(f"model_sdc: {args.out}: {bounds} bounds and {holds} hold false paths replaced by clocked checks")


if __name__ == "__main__":
    main()
