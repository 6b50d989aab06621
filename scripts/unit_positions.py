#!/usr/bin/env python3
"""Where each unit's cells sit in a placed DEF, and which registers and nets hold the reciprocal unit and the register port there."""
import argparse
import collections
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_picture import SKIPPED_MASTERS, UNITS, assign_units, plain, read_def, read_netlist, read_sizes  # noqa: E402

LANE = re.compile(r"u_core\.u_lanes\.g_lane\[(\d+)\]")
LANES_UNIT = "lanes"
RECIPROCAL_UNIT = "reciprocal unit"
REGISTER_PORT_UNIT = "register port"
SRAM_MASTER = re.compile(r"RM_IHPSG13_")
# Clock, reset and scan pins are left out of the cones: they tie every register to the trees and chains.
SIDE_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE", "A_CLK", "A_BIST_CLK"}
BULK = (10, 90)                # percentiles that bound the bulk of a unit
INDEX = re.compile(r"\[\d+\]")


class InputError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """{cell: (pin directions, stops)}, where a cell stops a cone if it has a clock pin."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                cells[cell] = ({}, [False])
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and pin:
                cells[cell][0].setdefault(pin, match.group(1))
                continue
            if re.match(r"\s*clock\s*:\s*\"?true", line) or re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cells[cell][1][0] = True
    if not cells:
        raise InputError("no cells in the Liberty files")
    return {name: (pins, stop[0]) for name, (pins, stop) in cells.items()}


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        members = [plain(part.strip()) for part in expression[1:-1].split(",")]
    else:
        members = [plain(expression)]
    return [member for member in members if member and "'" not in member]


class Netlist:
    def __init__(self, path, liberty):
        text = Path(path).read_text()
        self.master = {}
        self.inputs = collections.defaultdict(list)      # instance: [(pin, net)]
        self.outputs = collections.defaultdict(list)     # instance: [net]
        self.loads = collections.defaultdict(list)       # net: [(instance, pin)]
        self.driver = {}                                 # net: (instance, pin)
        self.ports = {}                                  # net: direction
        alias = {}
        for match in ASSIGN.finditer(text):
            alias[plain(match.group(1))] = plain(match.group(2))
        for direction, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = name.strip()
                if high:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    for bit in bits:
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.ports = {alias.get(net, net): direction for net, direction in self.ports.items()}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if master == "module":
                continue
            if master not in liberty:
                if SKIPPED_MASTERS.match(master):
                    continue
                raise InputError(f"no Liberty view for {master} ({name})")
            directions, _ = liberty[master]
            self.master[name] = master
            for pin, expression in CONNECTION.findall(body):
                if pin not in directions:
                    raise InputError(f"{master} has no pin {pin} ({name})")
                nets = split_nets(expression)
                for position, net in enumerate(nets):
                    net = alias.get(net, net)
                    bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                    if directions[pin] == "output":
                        self.outputs[name].append(net)
                        self.driver[net] = (name, bit)
                    else:
                        self.inputs[name].append((bit, net))
                        self.loads[net].append((name, bit))
        if not self.master:
            raise InputError(f"no cells read from {path}")
        self.stops = {name for name, master in self.master.items() if liberty[master][1]}

    def fanout(self, registers):
        """End pins reached from the registers' outputs through logic: {(instance, pin) or ('port', net)}."""
        reached, seen = set(), set()
        frontier = [net for register in registers for net in self.outputs.get(register, ())]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                reached.add(("port", net))
            for instance, pin in self.loads.get(net, ()):
                if pin in SIDE_PINS:
                    continue
                if instance in self.stops:
                    reached.add((instance, pin))
                else:
                    frontier.extend(self.outputs.get(instance, ()))
        return reached

    def fanin(self, registers):
        """Start points that reach the registers' data pins through logic: {instance or ('port', net)}."""
        reached, seen = set(), set()
        frontier = [net for register in registers for pin, net in self.inputs.get(register, ()) if pin not in SIDE_PINS]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "input":
                reached.add(("port", net))
            source = self.driver.get(net)
            if source is None:
                continue
            instance = source[0]
            if instance in self.stops:
                reached.add(instance)
            else:
                frontier.extend(net for pin, net in self.inputs.get(instance, ()) if pin not in SIDE_PINS)
        return reached


# DEF PINS
def read_pins(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text.split("\nPINS")[1].split("END PINS")[0] if "\nPINS" in text else ""
    pins = {}
    for block in section.split(";\n"):
        match = re.search(r"- (\S+) \+ NET", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if match and place and "USE POWER" not in block and "USE GROUND" not in block:
            pins[plain(match.group(1))] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    return pins


# UNITS AND LANES
def groups_of(placed, neighbours):
    """Unit of every placed cell, with the lanes split by lane; cells of the lane array outside a lane are shared."""
    names = [name for name, *_ in placed]
    unit = assign_units(names, neighbours)
    lane_cells = {name for name in names if name in unit and UNITS[unit[name]][0] == LANES_UNIT}
    group = {name: UNITS[index][0] for name, index in unit.items()}
    frontier = collections.deque()
    for name in sorted(lane_cells):
        match = LANE.match(name)
        if match:
            group[name] = f"lane {match.group(1)}"
            frontier.append(name)
        elif name.startswith("u_core.u_lanes."):
            group[name] = "lane array, shared"
            frontier.append(name)
    labelled = set(frontier)
    while frontier:
        name = frontier.popleft()
        for other in neighbours.get(name, ()):
            if other in lane_cells and other not in labelled:
                labelled.add(other)
                group[other] = group[name]
                frontier.append(other)
    return group


def is_clock_cell(name):
    return name.startswith("clkbuf") or name.startswith("clkload") or "clock" in name


def statistics(points):
    points = numpy.asarray(points)
    centre = points.mean(axis=0)
    spread = float(numpy.sqrt(((points - centre) ** 2).sum(axis=1).mean()))
    low = numpy.percentile(points, BULK[0], axis=0)
    high = numpy.percentile(points, BULK[1], axis=0)
    return centre, spread, low, high


def two_parts(points):
    """Split points into two clusters (two-means, started from the extreme corners)."""
    points = numpy.asarray(points)
    total = points.sum(axis=1)
    centres = numpy.array([points[total.argmin()], points[total.argmax()]], dtype=float)
    label = numpy.zeros(len(points), dtype=int)
    for step in range(50):
        distance = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
        new = distance.argmin(axis=1)
        if step and (new == label).all():
            break
        label = new
        for part in (0, 1):
            if (label == part).any():
                centres[part] = points[label == part].mean(axis=0)
    return label, centres


def base_name(register):
    """Register name without bit indices and the synthesis suffix (u_core.u_recip.pivot_buffer)."""
    name = register.split("$")[0]
    return INDEX.sub("", name).rstrip(".")


# REPORT
def unit_table(placed, group, sizes, out):
    points = collections.defaultdict(list)
    area = collections.Counter()
    for name, master, x, y, _ in placed:
        if SKIPPED_MASTERS.match(master) or SRAM_MASTER.match(master) or is_clock_cell(name) or name not in group:
            continue
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        width, height = sizes[master]
        points[group[name]].append((x + width / 2, y + height / 2))
        area[group[name]] += width * height
    order = [label for label, *_ in UNITS]
    labels = sorted(points, key=lambda label: (order.index(label) if label in order else order.index(LANES_UNIT), label))
    out.append("UNITS")
    out.append(f"{'unit':24s} {'cells':>7s} {'mm2':>6s} {'centroid x':>10s} {'y':>7s} {'spread':>7s}   "
               f"bulk box, {BULK[0]}th to {BULK[1]}th percentile (um)")
    for label in labels:
        centre, spread, low, high = statistics(points[label])
        out.append(f"{label:24s} {len(points[label]):7d} {area[label] / 1e6:6.3f} {centre[0]:10.0f} {centre[1]:7.0f} {spread:7.0f}   "
                   f"x {low[0]:.0f} to {high[0]:.0f}, y {low[1]:.0f} to {high[1]:.0f}")
    lane_labels = [label for label in labels if label.startswith("lane ")]
    if not lane_labels:
        raise InputError("no lane cells found (prefix u_core.u_lanes.g_lane[N])")
    return labels


def classify(end, group, part_of, positions):
    """Label of an end point, and its position where known."""
    if isinstance(end, tuple) and end[0] == "port":
        return f"port {INDEX.sub('', end[1])}", positions.get(end[1])
    instance = end[0] if isinstance(end, tuple) else end
    if instance in part_of:
        return f"{RECIPROCAL_UNIT}, part {part_of[instance]}", positions.get(instance)
    label = group.get(instance, "not assigned")
    if instance.endswith(".u_macro"):
        label = "SRAM " + instance.replace(".u_sram", "")[:-len(".u_macro")].split(".")[-1]
    return label, positions.get(instance)


def cone_table(title, registers_by_key, netlist, group, part_of, positions, out, top):
    out.append("")
    out.append(title)
    for key, registers in registers_by_key.items():
        for direction, ends in (("drives", netlist.fanout(registers)), ("reads", netlist.fanin(registers))):
            counts = collections.Counter()
            where = collections.defaultdict(list)
            for end in ends:
                label, position = classify(end, group, part_of, positions)
                counts[label] += 1
                if position:
                    where[label].append(position)
            summary = []
            for label, count in sorted(counts.items(), key=lambda item: (-item[1], item[0]))[:top]:
                if where[label]:
                    x, y = numpy.mean(where[label], axis=0)
                    summary.append(f"{label} {count} ({x:.0f}, {y:.0f})")
                else:
                    summary.append(f"{label} {count}")
            out.append(f"  {key:44s} {direction:6s} " + ("; ".join(summary) if summary else "nothing"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", type=int, default=4, help="end-point classes listed for each register group")
    parser.add_argument("--out", help="file for the tables; default standard output")
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, liberty)
        die, placed = read_def(args.def_file)
        pins = read_pins(args.def_file)
        sizes = read_sizes(args.lef)
    except (InputError, OSError, AttributeError, IndexError) as error:
        print(f"unit positions: FAIL {error}")
        return 1
    except SystemExit as error:
        print(f"unit positions: FAIL {error}")
        return 1

    # Sorted neighbours keep the breadth-first ties, and so the tables, the same from run to run.
    neighbours = {name: sorted(members) for name, members in read_netlist(args.netlist).items()}
    group = groups_of(placed, neighbours)
    positions = {name: (x, y) for name, _, x, y, _ in placed}
    positions.update(pins)
    out = [f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(placed)} placed components"]
    try:
        unit_table(placed, group, sizes, out)
    except InputError as error:
        print(f"unit positions: FAIL {error}")
        return 1

    # RECIPROCAL UNIT PARTS
    reciprocal = sorted(name for name in netlist.stops
                        if name in positions and name.startswith("u_core.u_recip") and not name.endswith(".u_macro"))
    if len(reciprocal) < 2:
        print("unit positions: FAIL fewer than two reciprocal-unit registers placed")
        return 1
    label, centres = two_parts([positions[name] for name in reciprocal])
    names = "AB"
    part_of = {name: names[part] for name, part in zip(reciprocal, label)}
    out.append("")
    out.append("RECIPROCAL UNIT PARTS")
    for part in (0, 1):
        members = [name for name in reciprocal if part_of[name] == names[part]]
        centre, spread, low, high = statistics([positions[name] for name in members])
        out.append(f"part {names[part]}: {len(members)} registers, centroid ({centre[0]:.0f}, {centre[1]:.0f}), "
                   f"spread {spread:.0f} um, bulk x {low[0]:.0f} to {high[0]:.0f}, y {low[1]:.0f} to {high[1]:.0f}")
    distance = float(numpy.hypot(*(centres[0] - centres[1])))
    out.append(f"centroids {distance:.0f} um apart")
    out.append(f"{'register group':44s} {'part A':>7s} {'part B':>7s}")
    by_base = collections.defaultdict(collections.Counter)
    for name in reciprocal:
        by_base[base_name(name)][part_of[name]] += 1
    for base, count in sorted(by_base.items(), key=lambda item: -sum(item[1].values())):
        out.append(f"{base:44s} {count['A']:7d} {count['B']:7d}")

    keyed = collections.defaultdict(list)
    for name in reciprocal:
        keyed[f"{part_of[name]} {base_name(name)}"].append(name)
    keyed = dict(sorted(keyed.items(), key=lambda item: (item[0][0], -len(item[1]))))
    cone_table("RECIPROCAL UNIT CONES (end points by class: count, centroid)", keyed, netlist, group, part_of,
               positions, out, args.top)

    # REGISTER PORT
    port_registers = sorted(name for name in netlist.stops if group.get(name) == REGISTER_PORT_UNIT and name in positions)
    if not port_registers:
        print("unit positions: FAIL no register-port registers placed")
        return 1
    port_cells = [positions[name] for name, master, *_ in placed
                  if group.get(name) == REGISTER_PORT_UNIT and not is_clock_cell(name)]
    centre, spread, low, high = statistics(port_cells)
    pin_points = [pins[net] for net in pins if re.match(r"(reg_|ctl_)", net)]
    out.append("")
    out.append("REGISTER PORT")
    if pin_points:
        pin_centre = numpy.mean(pin_points, axis=0)
        out.append(f"cells centroid ({centre[0]:.0f}, {centre[1]:.0f}); reg_* and ctl_* pins centroid "
                   f"({pin_centre[0]:.0f}, {pin_centre[1]:.0f}); {centre[1] - pin_centre[1]:.0f} um north, "
                   f"{centre[0] - pin_centre[0]:.0f} um east of its pins")
    crossing = collections.Counter()
    for net, loads in netlist.loads.items():
        members = [instance for instance, pin in loads if pin not in SIDE_PINS]
        if net in netlist.driver and members:
            members.append(netlist.driver[net][0])
        labels = {group.get(member, "not assigned") for member in members}
        if REGISTER_PORT_UNIT in labels:
            for other in labels - {REGISTER_PORT_UNIT}:
                crossing[other] += 1
    out.append("nets shared with other units: " + ", ".join(
        f"{label} {count}" for label, count in sorted(crossing.items(), key=lambda item: (-item[1], item[0]))))
    keyed = collections.defaultdict(list)
    for name in port_registers:
        keyed[base_name(name)].append(name)
    keyed = dict(sorted(keyed.items(), key=lambda item: -len(item[1])))
    cone_table("REGISTER PORT CONES (end points by class: count, centroid)", keyed, netlist, group, part_of,
               positions, out, args.top)

    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
