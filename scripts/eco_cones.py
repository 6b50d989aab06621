#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists of the same RTL base.

Both netlists are simulated on the same random values at every register
output, input port and macro output. A register, macro pin or output port
whose input differs is a target, and its fan-in cone is taken from the new
netlist up to registers, ports and macros. Registers pair by name without
the synthesis suffix; one whose reset value changes is stored inverted in
the old netlist and is replaced.
"""
import argparse
import random
import re
import sys

from gating_estimate import parse_function

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SPARSE = 256                   # a net that takes one value this rarely is not matched by its values


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = block(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
                    "clock_gate": "clock_gating_integrated_cell" in body, "bus_outputs": set()}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block(body, bus.end() - 1))
                if direction and direction.group(1) in ("output", "inout"):
                    cell["bus_outputs"].add(bus.group(1))
            cells[match.group(1)] = cell
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    """A function of big-integer pin values for a Liberty function."""
    def code(tree):
        kind = tree[0]
        if kind == "pin":
            return f"v[{tree[1]!r}]"
        if kind == "const":
            return "MASK" if tree[1] else "0"
        if kind == "not":
            return f"(MASK ^ {code(tree[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({code(tree[1])} {operator} {code(tree[2])})"

    return eval(f"lambda v: {code(parse_function(expression))}", {"MASK": MASK})


def biased_values(generator):
    """Random values of one signal: a quarter each even, mostly 0 (1 in 16),
    mostly 1 (15 in 16) and nearly always 0 (1 in 256), so that decodes of
    all-zero and all-one fields are reached often."""
    quarter = WIDTH // 4
    words = [generator.getrandbits(quarter) for _ in range(8)]
    sparse = words[0] & words[1] & words[2] & words[3]
    dense = words[4] | words[5] | words[6] | words[7]
    rare = sparse & words[4] & words[5] & words[6] & words[7]
    even = generator.getrandbits(quarter)
    return even | sparse << quarter | dense << 2 * quarter | rare << 3 * quarter


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.instances = {}            # name -> (master, {pin: net})
        self.inputs, self.outputs = [], []
        text = open(path).read()
        for kind, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if rng:
                    high, low = map(int, rng[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        body = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in body.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in cells:
                raise SystemExit(f"{path}: cell {master} of {name} is not in the libraries")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^}]*\}|[^()\s]*)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [unescape(bit.strip() + " ") for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = unescape(net)
            self.instances[unescape(name)] = (master, connections)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in cells[master]["outputs"] or pin.split("[")[0] in cells[master]["bus_outputs"]:
                    self.driver[net] = (name, pin)
        if not self.instances:
            raise SystemExit(f"{path}: no instances read")


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def register_key(name):
    """Base name and reset value of a register instance."""
    base, _, kind = name.partition("$")
    reset = None
    match = re.match(r"_(?:S?DFFE?|ALDFFE?|DFFSRE?)_([NP]+)([01])?", kind)
    if match and match.group(2) is not None and len(match.group(1)) >= 2:
        reset = int(match.group(2))
    return base, reset


# SIMULATION
def simulate(netlist, cells, leaf_value):
    values = {}
    functions = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell["sequential"] or cell["clock_gate"] or not cell["outputs"] or any(f is None for f in cell["outputs"].values()):
            for pin, net in pins.items():
                if pin in cell["outputs"] or pin.split("[")[0] in cell["bus_outputs"]:
                    values[net] = leaf_value(("pin", name, pin))
    for port in netlist.inputs:
        values[port] = leaf_value(("port", port))
    for net in ("1'b0", "1'b1"):
        values[net] = 0 if net.endswith("0") else MASK

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in netlist.driver:
                values[top] = 0            # undriven nets read 0
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.instances[name]
            missing = [pins[p] for p in cells[master]["inputs"] if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(cells[master]["outputs"][pin])
            inputs = {p: values[pins[p]] if p in pins else 0 for p in cells[master]["inputs"]}
            values[top] = functions[key](inputs)
            stack.pop()
        return values[net]

    return value


def cone_nets(netlist, cells, roots):
    """Nets of the combinational fan-in of these nets."""
    found = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        if cells[master]["sequential"] or cells[master]["clock_gate"]:
            continue
        stack.extend(pins[pin] for pin in cells[master]["inputs"] if pin in pins)
    return found


def reaching(netlist, cells, registers):
    """Nets that combinational logic drives from the outputs of these registers."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in cells[master]["inputs"]:
                loads.setdefault(net, []).append(name)
    found = set()
    stack = [net for name in registers for pin, net in netlist.instances[name][1].items()
             if pin in cells[netlist.instances[name][0]]["outputs"]]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for load in loads.get(net, []):
            master, pins = netlist.instances[load]
            if cells[master]["sequential"] or cells[master]["clock_gate"]:
                continue
            stack.extend(net for pin, net in pins.items() if pin in cells[master]["outputs"])
    return found


# PATCHED NETLIST
def write_patched(old, cells, patch, source, path):
    """The old netlist with the patch applied, as the ECO stage applies it to
    the layout: new cells and registers, changed inputs, a replaced register
    behind an inverter, and the gates that then drive nothing removed."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    prefix = "eco13_"
    counter = [0]

    def net_of(reference):
        if "net" in reference:
            return prefix + reference["net"]
        if "new_register" in reference:
            return prefix + "q_" + reference["new_register"]
        if "port" in reference:
            return reference["port"]
        if "old_net" in reference:
            if reference["old_net"] not in old.driver:
                raise SystemExit(f"{reference['old_net']} is not a net of {source}")
            return reference["old_net"]
        if "tie" in reference:
            counter[0] += 1
            name = f"{prefix}tie{counter[0]}"
            instances[name] = (reference["tie"], {reference["pin"]: name + "_net"})
            return name + "_net"
        return instances[reference["register"]][1][reference["pin"]]

    orphans = []
    for cell in patch["cells"]:
        pins = {}
        for pin, reference in cell["pins"].items():
            pins[pin] = prefix + reference["net"] if pin in cells[cell["master"]]["outputs"] else net_of(reference)
        instances[prefix + cell["name"]] = (cell["master"], pins)
    for target in patch["targets"]:
        master, pins = instances[target["instance"]]
        orphans.append(pins[target["pin"]])
        pins[target["pin"]] = net_of(target["source"])
    for register in patch["registers"]:
        like = instances[register["clock_like"]][1]
        reset_like = instances[register["reset_like"]][1]
        pins = {"D": net_of(register["D"]), "CLK": like["CLK"], "RESET_B": reset_like["RESET_B"],
                "Q": prefix + "q_" + register["name"]}
        if register["replaces"]:
            replaced = instances.pop(register["replaces"])[1]
            orphans.append(replaced["D"])
            instances[prefix + "invert_" + register["name"]] = ("sg13g2_inv_1", {"A": pins["Q"], "Y": replaced["Q"]})
        instances[register["name"]] = (register["master"], pins)

    # Gates that drive nothing go, and so on back.
    def loads():
        found = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in cells[master]["inputs"]:
                    found.setdefault(net, []).append(name)
        return found
    load_map = loads()
    drivers = {net: name for name, (master, pins) in instances.items()
               for pin, net in pins.items() if pin in cells[master]["outputs"]}
    while orphans:
        net = orphans.pop()
        if load_map.get(net) or net in old.outputs or net not in drivers:
            continue
        name = drivers.pop(net)
        master, pins = instances[name]
        if cells[master]["sequential"] or not cells[master]["inputs"] or master.startswith("RM_"):
            continue
        del instances[name]
        for pin in cells[master]["inputs"]:
            if pin in pins:
                load_map[pins[pin]].remove(name)
                orphans.append(pins[pin])

    # The old text stays as it is but for the changed instances, so that
    # bus connections of the macros are kept.
    text = open(source).read()
    body = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);\n", re.M | re.S)
    edits = []
    for match in body.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        name = unescape(match.group(2))
        if name not in instances:
            edits.append((match.start(), match.end(), ""))
        elif instances[name][1] != old.instances[name][1]:
            master, pins = instances[name]
            connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
            edits.append((match.start(), match.end(), f"  {master} {verilog_name(name)} ({connections});\n"))
    wires = []
    old_nets = set(old.driver) | {net for _, pins in old.instances.values() for net in pins.values()}
    for net in sorted({net for _, pins in instances.values() for net in pins.values()} - old_nets):
        wires.append(f"  wire {verilog_name(net)};\n")
    first_wire = re.search(r"^\s*wire\b", text, re.M).start()
    edits.append((first_wire, first_wire, "".join(wires)))
    added_text = []
    for name, (master, pins) in instances.items():
        if name not in old.instances:
            connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
            added_text.append(f"  {master} {verilog_name(name)} ({connections});\n")
    end = text.rindex("endmodule")
    edits.append((end, end, "".join(added_text)))
    for start, stop, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[stop:]
    with open(path, "w") as out:
        out.write(text)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) and (name.count("[") == 0 or re.fullmatch(r"\w+\[\d+\]", name)):
        return name
    return "\\" + name + " "


def tcl_value(value):
    """A Tcl dict or list for a JSON-like value."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(k)} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    if value is None:
        return "{}"
    return tcl_word(str(value))


def tcl_word(word):
    if re.fullmatch(r"[\w.$:/-]+", word):
        return word
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch as a Tcl dict")
    parser.add_argument("--layout", help="netlist of the start layout: cone nets equal to one of its nets are taken from it")
    parser.add_argument("--patched", help="write the old netlist with the patch applied, for a --layout that is the old netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)

    def registers(netlist):
        found = {}
        for name, (master, _) in netlist.instances.items():
            if cells[master]["sequential"]:
                base, reset = register_key(name)
                found[base] = (name, reset)
        return found

    old_registers, new_registers = registers(old), registers(new)

    # One random value per logical signal; a register stored inverted in one
    # netlist (reset value 1 on a flop that clears to 0) reads its complement.
    generator = random.Random(args.seed)
    signal_values = {}

    def logical(key):
        if key not in signal_values:
            signal_values[key] = biased_values(generator)
        return signal_values[key]

    def leaf(netlist, table):
        def value(leaf_key):
            if leaf_key[0] == "pin":
                _, name, pin = leaf_key
                master = netlist.instances[name][0]
                if cells[master]["sequential"]:
                    base, reset = register_key(name)
                    stored = logical(("register", base))
                    if reset == 1:
                        stored ^= MASK
                    return stored ^ MASK if pin.endswith("_N") else stored
                return logical(("pin", name, pin))
            return logical(leaf_key)
        return value

    old_value = simulate(old, cells, leaf(old, old_registers))
    new_value = simulate(new, cells, leaf(new, new_registers))

    # TARGETS
    # Every register input, macro input and output port of the new netlist is
    # compared with its partner in the old one.
    targets = []
    replaced = []
    added = []
    for base, (name, reset) in sorted(new_registers.items()):
        master, pins = new.instances[name]
        if base not in old_registers:
            added.append(name)
            continue
        old_name, old_reset = old_registers[base]
        old_pins = old.instances[old_name][1]
        if (reset == 1) != (old_reset == 1):
            replaced.append({"old": old_name, "new": name})
            continue
        for pin in cells[master]["inputs"]:
            if pin in ("CLK", "GATE") or pin not in pins:
                continue
            if pin not in old_pins:
                raise SystemExit(f"{name}: pin {pin} has no partner in {old_name}")
            if new_value(pins[pin]) != old_value(old_pins[pin]):
                targets.append({"instance": old_name, "pin": pin, "net": pins[pin]})
    # A register that reads an added register changes, however rarely the
    # random values reach it.
    reaches = reaching(new, cells, [name for name in added])
    for base, (name, reset) in sorted(new_registers.items()):
        if name in added or base not in old_registers or any(r["new"] == name for r in replaced):
            continue
        old_name = old_registers[base][0]
        for pin, net in sorted(new.instances[name][1].items()):
            if pin in ("CLK", "GATE") or pin in cells[new.instances[name][0]]["outputs"]:
                continue
            if net in reaches and not any(t["instance"] == old_name and t["pin"] == pin for t in targets):
                targets.append({"instance": old_name, "pin": pin, "net": net})
    for base in sorted(set(old_registers) - set(new_registers)):
        raise SystemExit(f"register {old_registers[base][0]} is gone from the new netlist: not supported")
    for name, (master, pins) in sorted(new.instances.items()):
        if cells[master]["sequential"] or name not in old.instances:
            continue
        if not cells[master]["outputs"] or any(f is None for f in cells[master]["outputs"].values()):
            for pin in cells[master]["inputs"]:
                if pin in pins and new_value(pins[pin]) != old_value(old.instances[name][1].get(pin, "")):
                    targets.append({"instance": name, "pin": pin, "net": pins[pin]})
    for port in new.outputs:
        if new_value(port) != old_value(port):
            raise SystemExit(f"output port {port} changes: not supported")

    # REUSE
    # A net of the new cone whose values equal those of a net of the
    # layout's own netlist is taken from the layout, so that only the new
    # logic is copied. Nets that are nearly constant on random values, such
    # as address decodes, are copied rather than matched, and so is every net
    # that an added register drives, which no net of the layout can equal.
    reuse = {}
    if args.layout:
        layout = Netlist(args.layout, cells)
        layout_value = simulate(layout, cells, leaf(layout, registers(layout)))
        for net in sorted(layout.driver):
            if net not in layout.inputs:
                signature = layout_value(net)
                if SPARSE <= bin(signature).count("1") <= WIDTH - SPARSE:
                    reuse.setdefault(signature, net)

    # CONES
    # The new registers and the replacements bring their data, reset and
    # clock nets; only data cones are copied.
    # The cones of changed registers hold the changed logic, whose nets can
    # differ from the layout's only on rare values, so they are copied whole.
    roots = [t["net"] for t in targets]
    changed_cones = cone_nets(new, cells, roots)
    for name in added + [r["new"] for r in replaced]:
        roots.append(new.instances[name][1]["D"])
    cone = []
    seen = set()
    stack = list(roots)
    leaves = {}
    aliases = {}
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.inputs:
            leaves[net] = {"port": net}
            continue
        if net not in new.driver:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        if net not in roots and net not in reaches and net not in changed_cones and new_value(net) in reuse:
            leaves[net] = {"old_net": reuse[new_value(net)]}
            continue
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        cell = cells[master]
        if cell["sequential"] or cell["clock_gate"] or any(f is None for f in cell["outputs"].values()):
            base, _ = register_key(name)
            if name in added:
                leaves[net] = {"new_register": name, "pin": pin}
            elif any(r["new"] == name for r in replaced):
                leaves[net] = {"new_register": name, "pin": pin}
            elif cell["sequential"]:
                leaves[net] = {"register": old_registers[base][0], "pin": pin}
            elif name in old.instances:
                leaves[net] = {"register": name, "pin": pin}
            else:
                raise SystemExit(f"cone leaf {name} has no partner in the old netlist")
            continue
        if not cell["inputs"]:
            leaves[net] = {"tie": master, "pin": pin}
            continue
        cone.append(name)
        for input_pin in cell["inputs"]:
            if input_pin in pins:
                stack.append(pins[input_pin])

    def reference(net):
        while net in aliases:
            net = aliases[net]
        if net in leaves:
            return leaves[net]
        return {"net": net}

    def sibling(name, pin):
        """A register of the old netlist on the same net as this pin."""
        net = new.instances[name][1][pin]
        for other, (master, pins) in sorted(new.instances.items()):
            if other != name and cells[master]["sequential"] and pins.get(pin) == net:
                base, _ = register_key(other)
                if base in old_registers and other not in added:
                    return old_registers[base][0]
        raise SystemExit(f"{name}: no register of the old netlist shares its {pin} net")

    patch = {
        "cells": [{"name": name, "master": new.instances[name][0],
                   "pins": {pin: reference(net) for pin, net in sorted(new.instances[name][1].items())}}
                  for name in sorted(cone)],
        "targets": [{"instance": t["instance"], "pin": t["pin"], "source": reference(t["net"])} for t in targets],
        "registers": [],
    }
    for name in added:
        master, pins = new.instances[name]
        patch["registers"].append({"name": name, "master": master, "replaces": None,
                                   "D": reference(pins["D"]), "reset_like": sibling(name, "RESET_B"),
                                   "clock_like": sibling(name, "CLK")})
    for item in replaced:
        master, pins = new.instances[item["new"]]
        patch["registers"].append({"name": item["new"], "master": master, "replaces": item["old"],
                                   "D": reference(pins["D"]), "reset_like": item["old"], "clock_like": item["old"]})
    with open(args.out, "w") as out:
        out.write(tcl_value(patch) + "\n")
    if args.patched:
        write_patched(old, cells, patch, args.old, args.patched)
    print(f"targets {len(targets)}: " + ", ".join(f"{t['instance']}/{t['pin']}" for t in targets))
    print(f"registers added {len(added)}: " + ", ".join(added))
    print(f"registers replaced {len(replaced)}: " + ", ".join(f"{r['old']} by {r['new']}" for r in replaced))
    print(f"cone cells {len(cone)}, {sum(1 for leaf in leaves.values() if 'old_net' in leaf)} nets taken from the layout")


if __name__ == "__main__":
    sys.exit(main())
