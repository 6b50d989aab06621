#!/usr/bin/env python3
"""Flops of the routed netlist by their nearest clock gate, with their clock-pin toggles per cycle."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net})."""
    text = open(path).read()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
        instances[unescape(name)] = (master, pins)
    if not instances:
        sys.exit(f"clock_groups: no cell instance read from {path}")
    return instances


def read_activity(path):
    """Pin activity as 'INST.PIN' -> toggles per second."""
    rates = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            sys.exit(f"clock_groups: {path}:{number}: unparsed activity line")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def gate_class(name):
    """Short class of a clock gate from its instance name."""
    for pattern, label in ((r"g_pivot_half", "pivot entry"), (r"g_row\[", "row entry"),
                           (r"g_column\[", "column entry"), (r"g_z\[", "z entry"),
                           (r"g_lane\[", "lane"), (r"u_cg_recip", "reciprocal unit"),
                           (r"u_cg_slice", "slice unit")):
        if re.search(pattern, name):
            return label
    return "other gate"


def nearest_gates(instances):
    """Each flop's nearest clock gate up the tree, or None behind buffers alone."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "GCLK", "Q"):
                drivers[net] = name
    result = {}
    for name, (master, pins) in instances.items():
        if not re.match(r"sg13g2_s?dfr", master):
            continue
        net = pins.get("CLK")
        if net is None:
            sys.exit(f"clock_groups: flop {name} has no clock pin")
        gate = None
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_master, driver_pins = instances[driver]
            if driver_master.startswith("sg13g2_slgcp"):
                gate = driver
                break
            if not re.match(r"sg13g2_(buf|inv)_", driver_master):
                sys.exit(f"clock_groups: {name} is clocked through {driver} ({driver_master})")
            net = driver_pins["A"]
        else:
            sys.exit(f"clock_groups: no end to the clock path of {name}")
        result[name] = gate
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--activity", required=True, help="the sign-off run's activity/activity.tcl")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    rates = read_activity(args.activity)
    if args.clock not in rates:
        sys.exit(f"clock_groups: no activity for the clock port {args.clock}")
    cycles_per_second = rates[args.clock] / 2.0

    groups = defaultdict(lambda: [set(), 0, 0.0])
    for flop, gate in nearest_gates(instances).items():
        label = "no gate" if gate is None else gate_class(gate)
        pin = f"{flop}.CLK"
        if pin not in rates:
            sys.exit(f"clock_groups: no activity for {pin}")
        group = groups[label]
        if gate is not None:
            group[0].add(gate)
        group[1] += 1
        group[2] += rates[pin] / cycles_per_second

    total_flops = sum(group[1] for group in groups.values())
    total_toggles = sum(group[2] for group in groups.values())
    print(f"{'nearest gate':<16} {'gates':>6} {'flops':>7} {'toggles/cycle':>14} {'per flop':>9}")
    for label in sorted(groups, key=lambda key: -groups[key][1]):
        gates, flops, toggles = groups[label]
        print(f"{label:<16} {len(gates):>6} {flops:>7} {toggles:>14.1f} {toggles / flops:>9.3f}")
    print(f"{'all':<16} {sum(len(g[0]) for g in groups.values()):>6} {total_flops:>7} {total_toggles:>14.1f} "
          f"{total_toggles / total_flops:>9.3f}")


if __name__ == "__main__":
    main()
