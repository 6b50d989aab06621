#!/usr/bin/env python3
import argparse
import json
import re
import sys


# LEF
def read_lef_pins(paths):
    """Pin directions and size of every macro: {master: {"pins": {pin: direction}, "size": (w, h)}}."""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise SystemExit(f"{path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = {"pins": {}, "size": (0.0, 0.0)}
                masters[words[1]] = macro
                macro_name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name and pin is None:
                macro = None
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1].rstrip(";").upper()
            elif pin is not None and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                macro["pins"][pin] = "SUPPLY"
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
    for macro in masters.values():
        macro["pins"] = {pin: direction for pin, direction in macro["pins"].items() if direction != "SUPPLY"}
    if not masters:
        raise SystemExit(f"no MACRO read from {' '.join(paths)}")
    return masters


# VERILOG
IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(kind, width, names):
    bits = []
    for name in names.split(","):
        name = unescape(name)
        if not name:
            continue
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(name)
    return bits


class Netlist:
    """A gate-level netlist flattened from its top module: instances with
    their pin nets, ports and the single driver of every net. A module
    instantiated inside the file is inlined, its cells named INSTANCE/CELL."""

    def __init__(self, path, masters):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise SystemExit(f"{path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = {}
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            name, rest = match.group(1), match.group(2)
            if name in modules:
                raise SystemExit(f"{path}: module {name} twice")
            modules[name] = self.parse(rest[rest.index(";") + 1:])
        if not modules:
            raise SystemExit(f"{path}: no module read")
        used = {master for module in modules.values() for master, _ in module["instances"].values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise SystemExit(f"{path}: {len(tops)} top modules ({' '.join(tops)}), one is needed")
        top = modules[tops[0]]
        self.inputs, self.outputs = top["inputs"], top["outputs"]
        self.instances, self.alias = {}, {}
        self.inline(top, modules, masters, "", {})
        if not self.instances:
            raise SystemExit(f"{path}: no instances read")
        self.driver = {}
        for port in self.inputs:
            self.set_driver(port, f"port {port}")
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin} ({name})")
                if direction in ("OUTPUT", "INOUT"):
                    self.set_driver(net, f"{name}/{pin}")

    def parse(self, body):
        module = {"inputs": [], "outputs": [], "instances": {}, "alias": {}}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, width, names = declaration.groups()
                width = width.replace(" ", "") if width else None
                if kind == "input":
                    module["inputs"] += expand(kind, width, names)
                elif kind in ("output", "inout"):
                    module["outputs"] += expand(kind, width, names)
                continue
            assign = re.match(r"^assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|1'b[01])$", statement + " ", re.S)
            if assign:
                module["alias"][self.net(assign.group(1))] = self.net(assign.group(2))
                continue
            instance = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"{self.path}: unparsed statement: {statement[:120]}")
            master, name, pins = instance.group(1), unescape(instance.group(2)), instance.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = self.concatenation(net, f"{name}/{pin}")
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = self.net(net)
            if name in module["instances"]:
                raise SystemExit(f"{self.path}: instance {name} twice")
            module["instances"][name] = (master, connections)
        return module

    def inline(self, module, modules, masters, prefix, ports):
        """Instances of MODULE under PREFIX, with its port bits on the nets
        that PORTS gives and its own nets named PREFIX + net."""
        def outer(net):
            if net.startswith("const "):
                return net
            if net in ports:
                return ports[net]
            return prefix + net
        for net, source in module["alias"].items():
            self.alias[outer(net)] = outer(source)
        for name, (master, connections) in module["instances"].items():
            full = prefix + name
            if master in modules:
                child = modules[master]
                child_ports = {}
                for bit in child["inputs"] + child["outputs"]:
                    base, _, index = bit.partition("[")
                    if bit in connections:
                        child_ports[bit] = outer(connections[bit])
                    elif base in connections and index:
                        child_ports[bit] = outer(f"{connections[base]}[{index}")
                    elif base in connections:
                        child_ports[bit] = outer(connections[base])
                self.inline(child, modules, masters, full + "/", child_ports)
                continue
            if master not in masters:
                raise SystemExit(f"{self.path}: master {master} of {full} is in no LEF and no module")
            if full in self.instances:
                raise SystemExit(f"{self.path}: instance {full} twice")
            self.instances[full] = (master, {pin: outer(net) for pin, net in connections.items()})

    @staticmethod
    def net(text):
        text = text.strip()
        if re.fullmatch(r"1'b[01]", text):
            return "const " + text[-1]
        name = unescape(text)
        return re.sub(r"\s+", "", name) if not text.startswith("\\") else name

    def concatenation(self, text, where):
        """Bits of {a, b[3:0], 2'b01, ...}, most significant first."""
        inner = text.strip()[1:-1]
        bits = []
        for token in re.findall(r"\\\S+\s|\d+'[bB][01_]+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\S", inner + " "):
            if token == ",":
                continue
            constant = re.fullmatch(r"\d+'[bB]([01_]+)", token)
            if constant:
                bits += ["const " + bit for bit in constant.group(1).replace("_", "")]
                continue
            select = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", token)
            if select:
                high, low = int(select.group(2)), int(select.group(3))
                step = -1 if high >= low else 1
                bits += [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
                continue
            if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*(?:\[\d+\])?", token)):
                raise SystemExit(f"{self.path}: unparsed concatenation on {where}: {token}")
            bits.append(self.net(token))
        return bits

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def set_driver(self, net, driver):
        net = self.resolve(net)
        if net.startswith("const "):
            return
        if net in self.driver and self.driver[net] != driver:
            raise SystemExit(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def driver_of(self, net):
        if net is None:
            return "open"
        net = self.resolve(net)
        if net.startswith("const "):
            return net
        return self.driver.get(net, "undriven")


# COMPARISON
def compare(old, new, masters):
    """Differences as (kind, text, move), move being (instance, pin, old driver,
    new driver) for a pin whose driver changed."""
    differences = []
    for name in sorted(old.instances.keys() - new.instances.keys()):
        differences.append(("removed", f"instance {name} ({old.instances[name][0]}) only in the old netlist", None))
    for name in sorted(new.instances.keys() - old.instances.keys()):
        differences.append(("added", f"instance {name} ({new.instances[name][0]}) only in the new netlist", None))
    for name in sorted(old.instances.keys() & new.instances.keys()):
        old_master, old_pins = old.instances[name]
        new_master, new_pins = new.instances[name]
        if old_master != new_master:
            differences.append(("master", f"instance {name} is {old_master} in the old netlist, {new_master} in the new", None))
            continue
        for pin, direction in sorted(masters[old_master]["pins"].items()):
            if direction != "INPUT":
                continue
            before = old.driver_of(old_pins.get(pin))
            after = new.driver_of(new_pins.get(pin))
            if before != after:
                differences.append(("move", f"{name}/{pin}: {before} -> {after}", (name, pin, before, after)))
    for port in sorted(set(old.outputs) | set(new.outputs)):
        if port not in old.outputs or port not in new.outputs:
            differences.append(("port", f"output {port} in one netlist only", None))
            continue
        before, after = old.driver_of(port), new.driver_of(port)
        if before != after:
            differences.append(("port", f"output {port}: {before} -> {after}", None))
    if sorted(old.inputs) != sorted(new.inputs):
        differences.append(("port", "the input ports differ", None))
    return differences


def glob_match(pattern, text):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


def allowed_move(move, patterns, old, new):
    """A move between two cells of one pair: both drivers match a pattern,
    share the name up to its last dot and are in both netlists with the same
    master."""
    _, _, before, after = move
    if " " in before or " " in after:
        return False
    old_cell, after_cell = before.rpartition("/")[0], after.rpartition("/")[0]
    for pattern in patterns:
        if not (glob_match(pattern, old_cell) and glob_match(pattern, after_cell)):
            continue
        if old_cell.rpartition(".")[0] != after_cell.rpartition(".")[0] or old_cell == after_cell:
            continue
        for cell in (old_cell, after_cell):
            if cell not in old.instances or cell not in new.instances:
                break
            if old.instances[cell][0] != new.instances[cell][0]:
                break
        else:
            return True
    return False


def patch_edit(move, old, new):
    name, pin, before, after = move
    old_cell, _, old_pin = before.rpartition("/")
    new_cell, _, new_pin = after.rpartition("/")
    return {
        "instance": name,
        "pin": pin,
        "master": new.instances[name][0],
        "old_driver": {"instance": old_cell, "pin": old_pin, "master": old.instances[old_cell][0]},
        "new_driver": {"instance": new_cell, "pin": new_pin, "master": new.instances[new_cell][0]},
    }


def main():
    parser = argparse.ArgumentParser(description="Compare two gate-level netlists by instances and by the driver of every input pin.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's pins")
    parser.add_argument("--allow-moves-within", action="append", default=[], metavar="PATTERN",
                        help="a pin may move between two cells that match PATTERN (* only) and share the name up to the last dot")
    parser.add_argument("--expect-moves", type=int, help="exact number of allowed moves")
    parser.add_argument("--patch", help="JSON patch of the pin moves")
    args = parser.parse_args()

    masters = read_lef_pins(args.lef)
    old = Netlist(args.old, masters)
    new = Netlist(args.new, masters)
    differences = compare(old, new, masters)

    # REPORT
    moves, refused = [], 0
    for kind, text, move in differences:
        allowed = kind == "move" and allowed_move(move, args.allow_moves_within, old, new)
        if allowed:
            moves.append(move)
        else:
            refused += 1
        print(f"{'allowed' if allowed else 'DIFFERS'} {kind}: {text}")
    print(f"netlist diff: {len(old.instances)} and {len(new.instances)} instances, "
          f"{len(differences)} differences, {len(moves)} allowed moves, {refused} not allowed")

    if args.patch:
        patch = {"old": args.old, "new": args.new, "edits": [patch_edit(move, old, new) for move in moves]}
        with open(args.patch, "w") as out:
            json.dump(patch, out, indent=1)
            out.write("\n")
    if refused:
        print("netlist diff: FAIL, differences beyond the allowed moves", file=sys.stderr)
        return 1
    if args.expect_moves is not None and len(moves) != args.expect_moves:
        print(f"netlist diff: FAIL, {len(moves)} moves where {args.expect_moves} are expected", file=sys.stderr)
        return 1
    print("netlist diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
