#!/usr/bin/env python3
import argparse
import collections
import itertools
import re
import statistics
import sys
from pathlib import Path

FLOP_PREFIX = "sg13g2_sdfrbp"
GATE_PREFIX = "sg13g2_slgcp"
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
PORT_REGISTERS = [
    (re.compile(r"\.u_fifo\.entry\["), "symbol FIFO entry, drives sym_data"),
    (re.compile(r"^u_gram_input\.skid_"), "Gram input skid register"),
    (re.compile(r"^u_mf_input\.skid_"), "matched-filter input skid register"),
    (re.compile(r"^u_reg_port\."), "register port, control clock"),
    (re.compile(r"^u_cdc\."), "crossing, control side or held bus"),
]
MAX_LEAVES = 12


class InputError(Exception):
    pass


# LIBERTY

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise InputError(f"bad function {text!r}")
        else:
            token = take()
            if token is None:
                raise InputError(f"bad function {text!r}")
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise InputError(f"bad function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
        if match:
            cell = {"area": None, "outputs": {}, "inputs": set()}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', stripped)
            if match and depth == cell_depth + 1:
                pin = {"name": match.group(1), "direction": None, "function": None}
                pin_depth = depth
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
            elif depth == cell_depth + 1:
                match = re.match(r"area\s*:\s*([0-9.eE+-]+)\s*;", stripped)
                if match:
                    cell["area"] = float(match.group(1))
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "output":
                cell["outputs"][pin["name"]] = parse_function(pin["function"]) if pin["function"] else None
            elif pin["direction"] == "input":
                cell["inputs"].add(pin["name"])
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


# NETLIST

def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:[^;]|\n)*?)\)\s*;", re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# ACTIVITY AND POWER

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot parse activity line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse activity line") from None
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_table(path, columns):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise InputError(f"{path}: missing columns {', '.join(missing)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        try:
            rows[row["instance"]] = {column: float(row[column]) for column in columns if column not in ("instance", "cell")}
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse number") from None
        rows[row["instance"]]["cell"] = row.get("cell", "")
    return rows


# CONNECTIVITY

class Design:
    def __init__(self, instances, library):
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = library[cell]["outputs"] if cell in library else {}
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def inputs(self, name):
        cell, pins = self.instances[name]
        outputs = self.library[cell]["outputs"]
        return {pin: net for pin, net in pins.items() if pin not in outputs and net}

    def root(self, net):
        polarity = 0
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, _ = self.driver[net]
            match = PASS_CELLS.match(self.cell(name))
            inputs = self.inputs(name)
            if not match or len(inputs) != 1:
                break
            if match.group(1) == "inv":
                polarity ^= 1
            net = next(iter(inputs.values()))
        return net, polarity

    def hold_path(self, flop):
        """Cells between the flop's own Q and its D, each loading only the next."""
        pins = self.instances[flop][1]
        q_net = pins.get("Q")
        path = []

        def reaches_q(net, depth):
            if net == q_net:
                return True
            if depth > 4 or net not in self.driver:
                return False
            name, _ = self.driver[net]
            if self.cell(name).startswith(FLOP_PREFIX) or self.cell(name) not in self.library:
                return False
            if len(self.loads[net]) != 1:
                return False
            found = False
            for input_net in self.inputs(name).values():
                if reaches_q(input_net, depth + 1):
                    found = True
            if found and name not in path:
                path.append(name)
            return found

        if q_net is None or not reaches_q(pins.get("D"), 0):
            return []
        return path

    def cone_function(self, flop, path):
        pins = self.instances[flop][1]
        internal = {self.instances[name][1][self.driver_pin(name)]: name for name in path}

        # Side cells that load only the hold path (data AND enable, for one) take part in the
        # function, so that the select can be found, but are not charged as multiplexer cells.
        for _ in range(2):
            for name in list(internal.values()):
                for net in self.inputs(name).values():
                    if net in internal or net == pins["Q"] or net not in self.driver or len(self.loads[net]) != 1:
                        continue
                    side = self.driver[net][0]
                    cell = self.cell(side)
                    if cell in self.library and not cell.startswith(FLOP_PREFIX) and not PASS_CELLS.match(cell):
                        internal[net] = side
        leaves = []
        for name in internal.values():
            for net in self.inputs(name).values():
                if net not in internal and net != pins["Q"] and net not in leaves:
                    leaves.append(net)

        def value(net, assignment):
            if net == pins["Q"]:
                return assignment["__Q__"]
            if net in internal:
                name = internal[net]
                cell, cell_pins = self.instances[name]
                tree = self.library[cell]["outputs"][self.driver_pin(name)]
                return evaluate(tree, {pin: value(input_net, assignment) for pin, input_net in self.inputs(name).items()})
            return assignment[net]

        return leaves, lambda assignment: value(pins["D"], assignment)

    def driver_pin(self, name):
        cell, pins = self.instances[name]
        outputs = [pin for pin in pins if pin in self.library[cell]["outputs"]]
        return outputs[0]


def hold_value(design, flop, path, root_net):
    """Value of root_net that makes D follow Q, or None."""
    leaves, function = design.cone_function(flop, path)
    if len(leaves) > MAX_LEAVES:
        return None
    tied = {leaf: polarity for leaf, (net, polarity) in ((leaf, design.root(leaf)) for leaf in leaves) if net == root_net}
    if not tied:
        return None
    free = [leaf for leaf in leaves if leaf not in tied]
    result = None
    for root_value in (0, 1):
        holds = True
        loads = True
        for bits in itertools.product((0, 1), repeat=len(free)):
            assignment = dict(zip(free, bits))
            assignment.update({leaf: root_value ^ polarity for leaf, polarity in tied.items()})
            outputs = []
            for q_value in (0, 1):
                assignment["__Q__"] = q_value
                outputs.append(function(assignment))
            holds = holds and outputs == [0, 1]
            loads = loads and outputs[0] == outputs[1]
        if holds:
            result = root_value if result is None else "both"
        elif not loads:
            return None
    return result if result in (0, 1) else None


def flop_enable(design, flop, path):
    """The select net of the hold multiplexer and the value that holds, or why there is none."""
    leaves, _ = design.cone_function(flop, path)
    if len(leaves) > MAX_LEAVES:
        return "hold cone too wide"
    found = []
    for net in sorted({design.root(leaf)[0] for leaf in leaves}):
        held_at = hold_value(design, flop, path, net)
        if held_at is not None:
            found.append((net, held_at))
    if not found:
        return "no select"
    if len(found) > 1:
        return "several selects"
    return found[0]


# GROUPING

def group_name(flop, entry_widths):
    base = flop.split("$")[0]
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    if not match:
        return base, base
    prefix, bit = match.group(1), int(match.group(2))
    array = re.sub(r"\[\d+\]", "[*]", prefix)
    for array_name, width in entry_widths.items():
        if re.sub(r"\[\d+\]", "", prefix) == array_name:
            return f"{prefix}[{bit // width}]", array + "[*]"
    return prefix, array


def pin_activity(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        raise InputError(f"no activity for {key}")
    return activity[key]


def net_activity(design, activity, net):
    if net in design.driver:
        name, pin = design.driver[net]
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"]
    for name, pin in design.loads.get(net, []):
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"]
    if net in activity:
        return activity[net]
    raise InputError(f"no activity on net {net}")


def nearest_gate(design, net):
    seen = set()
    while net in design.driver and net not in seen:
        seen.add(net)
        name, _ = design.driver[net]
        cell = design.cell(name)
        if cell.startswith(GATE_PREFIX):
            return name.rsplit(".u_gate", 1)[0]
        inputs = design.inputs(name)
        if not PASS_CELLS.match(cell) or len(inputs) != 1:
            return "none"
        net = next(iter(inputs.values()))
    return "none"


def estimate(args):
    library = read_liberty(args.liberty)
    design = Design(read_netlist(args.netlist), library)
    activity = read_activity(args.activity)
    power = read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    zero = read_table(args.clock_zero, ["instance", "total_w", "zero_total_w"])
    entry_widths = {}
    for item in args.entry_width:
        name, _, width = item.partition("=")
        entry_widths[name] = int(width)

    # REFERENCE GATE
    gate = args.reference_gate
    gate_cell = f"{GATE_PREFIX}_1"
    if gate not in power:
        raise InputError(f"reference gate {gate} not in the power table")
    gate_rate = pin_activity(activity, gate, "CLK")[0] / args.clock_hz
    gate_power_per_rate = power[gate]["total_w"] / gate_rate
    if gate_cell not in library or library[gate_cell]["area"] is None:
        raise InputError(f"{gate_cell} has no area in the Liberty file")
    gate_area = library[gate_cell]["area"]

    # FLOPS WITH AN ENABLE
    flops = [name for name, (cell, _) in design.instances.items() if cell.startswith(FLOP_PREFIX) and "$_DFFE" in name]
    if not flops:
        raise InputError("no register with an enable in the netlist")
    groups = collections.OrderedDict()
    for flop in sorted(flops):
        group, array = group_name(flop, entry_widths)
        groups.setdefault(group, {"array": array, "flops": []})["flops"].append(flop)

    # PER FLOP
    flop_data = {}
    for flop in flops:
        for table, label in ((power, "power table"), (zero, "clock-zero table")):
            if flop not in table:
                raise InputError(f"{flop} missing from the {label}")
        full = power[flop]["total_w"]
        if abs(zero[flop]["total_w"] - full) > 0.005 * abs(full) + 1e-12:
            raise InputError(f"{flop}: clock-zero session gives {zero[flop]['total_w']:.4g} W at workload activity, power table {full:.4g} W")
        clock_net = design.instances[flop][1]["CLK"]
        leaf_power = 0.0
        if clock_net in design.driver:
            leaf, _ = design.driver[clock_net]
            if PASS_CELLS.match(design.cell(leaf)):
                if leaf not in power:
                    raise InputError(f"clock buffer {leaf} missing from the power table")
                leaf_power = (power[leaf]["internal_w"] + power[leaf]["switching_w"]) / len(design.loads[clock_net])
        path = design.hold_path(flop)
        mux_power = 0.0
        mux_area = 0.0
        for name in path:
            if name not in power:
                raise InputError(f"hold cell {name} missing from the power table")
            mux_power += power[name]["total_w"]
            mux_area += library[design.cell(name)]["area"]
        flop_data[flop] = {
            "rate": pin_activity(activity, flop, "CLK")[0] / args.clock_hz,
            "full": full,
            "clock": full - zero[flop]["zero_total_w"],
            "leaf": leaf_power,
            "path": path,
            "mux_power": mux_power,
            "mux_area": mux_area,
            "gate": nearest_gate(design, clock_net),
        }

    # PER GROUP
    rows = []
    for group, entry in groups.items():
        members = entry["flops"]
        data = [flop_data[flop] for flop in members]
        row = {
            "group": group,
            "array": entry["array"],
            "n": len(members),
            "gate": "/".join(sorted({item["gate"] for item in data})),
            "rate_now": statistics.fmean(item["rate"] for item in data),
            "full": sum(item["full"] for item in data),
            "clock": sum(item["clock"] for item in data),
            "leaf": sum(item["leaf"] for item in data),
            "mux_power": sum(item["mux_power"] for item in data),
            "mux_area": sum(item["mux_area"] for item in data),
            "enable": None,
            "p_enable": None,
            "note": "",
        }
        for pattern, reason in PORT_REGISTERS:
            if pattern.search(group):
                row["note"] = f"port register ({reason})"
        if any(not item["path"] for item in data):
            row["reason"] = "no hold multiplexer"
        else:
            enables = [flop_enable(design, flop, flop_data[flop]["path"]) for flop in members]
            if any(isinstance(item, str) for item in enables):
                row["reason"] = sorted({item for item in enables if isinstance(item, str)})[0]
            else:
                probabilities = []
                for net, held_at in enables:
                    probability = net_activity(design, activity, net)[1]
                    probabilities.append(probability if held_at == 0 else 1.0 - probability)
                spread = max(probabilities) - min(probabilities)
                if spread > 0.01 * max(probabilities) + 1e-6:
                    row["reason"] = "selects differ"
                else:
                    nets = collections.Counter(net for net, _ in enables)
                    row["enable"] = nets.most_common(1)[0][0] + (f" (+{len(nets) - 1} copies)" if len(nets) > 1 else "")
                    row["p_enable"] = statistics.fmean(probabilities)
        if row["p_enable"] is not None:
            row["rate_gated"] = min(2.0 * row["p_enable"], row["rate_now"])
            factor = 1.0 - row["rate_gated"] / row["rate_now"] if row["rate_now"] > 0 else 0.0
            row["gate_power"] = gate_power_per_rate * row["rate_now"]
            row["saving"] = factor * (row["clock"] + row["leaf"]) + row["mux_power"] - row["gate_power"]
            row["area_saving"] = row["mux_area"] - gate_area
        rows.append(row)
    return rows, {
        "gate": gate,
        "gate_rate": gate_rate,
        "gate_power": power[gate]["total_w"],
        "gate_area": gate_area,
        "gate_power_per_rate": gate_power_per_rate,
        "flop_data": flop_data,
    }


# REPORT

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def summarize(rows, reference, args, out):
    candidates = [row for row in rows if not row["note"]]
    ports = [row for row in rows if row["note"]]
    found = [row for row in candidates if row["p_enable"] is not None]
    missing = [row for row in candidates if row["p_enable"] is None]
    paying = [row for row in found if row["saving"] > 0]

    # typical flop of the candidates with an enable
    count = sum(row["n"] for row in found)
    typical_p = statistics.median(row["p_enable"] for row in found) if found else None
    lines = []
    lines.append("gating estimate (typical corner, S4 netlist and workload activity)")
    lines.append(f"reference gate {reference['gate']}: {milliwatts(reference['gate_power'])} mW at "
                 f"{reference['gate_rate']:.3f} clock toggles per cycle, scaled by clock rate; area {reference['gate_area']:.2f} um2")
    lines.append(f"enable groups: {len(rows)}, candidates {len(candidates)}, port registers {len(ports)}, "
                 f"enable found {len(found)}, enable not found {len(missing)}")
    if count:
        rate = sum(row["rate_now"] * row["n"] for row in found) / count
        clock = sum(row["clock"] for row in found) / count
        leaf = sum(row["leaf"] for row in found) / count
        mux_power = sum(row["mux_power"] for row in found) / count
        mux_area = sum(row["mux_area"] for row in found) / count
        factor = 1.0 - min(2.0 * typical_p, rate) / rate
        per_flop = factor * (clock + leaf) + mux_power
        gate_power = reference["gate_power_per_rate"] * rate
        lines.append(f"typical flop: rate {rate:.3f}/cycle, clock part {clock * 1e6:.2f} uW, leaf share {leaf * 1e6:.2f} uW, "
                     f"hold mux {mux_power * 1e6:.2f} uW and {mux_area:.2f} um2, P(enable) median {typical_p:.4f}")
        lines.append(f"minimum width that pays: {gate_power / per_flop:.2f} flops in power, "
                     f"{reference['gate_area'] / mux_area if mux_area else float('inf'):.2f} flops in area")
    total = sum(row["saving"] for row in paying)
    lines.append(f"groups that pay: {len(paying)} of {len(found)} ({sum(row['n'] for row in paying)} flops)")
    lines.append(f"expected saving: {milliwatts(total)} mW, {100.0 * total / (args.workload_mw * 1e-3):.2f}% of {args.workload_mw} mW "
                 f"(estimate), area {sum(row['area_saving'] for row in paying):.0f} um2 removed")
    decision = "GO" if total >= args.threshold * args.workload_mw * 1e-3 else "NO-GO"
    lines.append(f"decision: {decision} (bar {args.threshold * 100:.0f}% = {args.threshold * args.workload_mw:.3f} mW)")

    # roll-up by array
    arrays = collections.OrderedDict()
    for row in rows:
        arrays.setdefault(row["array"], []).append(row)
    lines.append("")
    header = f"{'array':58} {'groups':>6} {'flops':>6} {'width':>5} {'found':>5} {'P(en)':>7} {'rate':>5} {'clock mW':>8} {'leaf mW':>8} {'mux mW':>7} {'save mW':>8} {'pay':>4} {'area um2':>9} note"
    lines.append(header)
    for array, members in arrays.items():
        with_enable = [row for row in members if row["p_enable"] is not None]
        widths = sorted({row["n"] for row in members})
        width = str(widths[0]) if len(widths) == 1 else f"{widths[0]}-{widths[-1]}"
        flops = sum(row["n"] for row in members)
        probability = statistics.median(row["p_enable"] for row in with_enable) if with_enable else None
        pay = [row for row in with_enable if row["saving"] > 0]
        save = sum(row["saving"] for row in pay)
        area = sum(row["area_saving"] for row in pay)
        notes = sorted({row["note"] for row in members if row["note"]} | {row.get("reason", "") for row in members if row.get("reason")})
        gates = sorted({row["gate"] for row in members})
        lines.append(
            f"{array:58} {len(members):6d} {flops:6d} {width:>5} {len(with_enable):5d} "
            f"{(f'{probability:.4f}' if probability is not None else 'n/f'):>7} "
            f"{sum(row['rate_now'] * row['n'] for row in members) / flops:5.3f} "
            f"{milliwatts(sum(row['clock'] for row in members)):>8} {milliwatts(sum(row['leaf'] for row in members)):>8} "
            f"{milliwatts(sum(row['mux_power'] for row in members)):>7} {milliwatts(save):>8} {len(pay):4d} {area:9.0f} "
            f"{'; '.join(notes + ['behind ' + '/'.join(gates)])}"
        )
    if missing:
        lines.append("")
        lines.append(f"enable not found ({len(missing)} groups, not counted):")
        for row in missing:
            lines.append(f"  {row['group']} n={row['n']} {row['reason']}")
    out.write("\n".join(lines) + "\n")

    if args.groups:
        with open(args.groups, "w") as table:
            columns = ["group", "array", "n", "gate", "enable", "p_enable", "rate_now", "rate_gated", "full", "clock", "leaf",
                       "mux_power", "mux_area", "gate_power", "saving", "area_saving", "note", "reason"]
            table.write("\t".join(columns) + "\n")
            for row in rows:
                table.write("\t".join("" if row.get(column) is None else (f"{row[column]:.6g}" if isinstance(row[column], float) else str(row[column])) for column in columns) + "\n")
    return decision


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--clock-zero", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--entry-width", action="append", default=[], help="ARRAY=BITS for arrays flattened to one index")
    parser.add_argument("--reference-gate", default="u_core.u_cg_recip.u_gate")
    parser.add_argument("--clock-hz", type=float, default=108e6)
    parser.add_argument("--workload-mw", type=float, default=106.94)
    parser.add_argument("--threshold", type=float, default=0.05)
    parser.add_argument("--groups")
    args = parser.parse_args()
    try:
        for path in (args.netlist, args.activity, args.power, args.clock_zero, args.liberty):
            if not Path(path).is_file():
                raise InputError(f"{path}: no such file")
        rows, reference = estimate(args)
        summarize(rows, reference, args, sys.stdout)
    except InputError as error:
        print(f"gating estimate: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
