#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the seedeater floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROLE = re.compile(r"u_(factor|gram|mf)_bank\[(\d+)\]|\[(\d+)\]\.u_(factor|gram|mf)")
TOLERANCE = 0.01               # um, for places and edges
CHAIN_SPREAD = 3               # flops between the longest and shortest core_clk chain


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}   # name: (master, x, y, orient)
        self.pins = {}         # name: (layer, x, y, direction)
        self.blockages = []    # (kind, layer, box)
        self.rows = []         # (x, y, sites, step)
        self.special = []      # (net, layer, box)
        self.wires = []        # (net, layer, points)
        self.nets = {}         # name: [(inst or PIN, pin)]
        self.read(Path(path).read_text().split(";"))

    def um(self, value):
        return float(value) / self.units

    def read(self, statements):
        section = None
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            while words and words[0] == "END" and len(words) > 1:
                section = None
                words = words[2:]
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 2:
                section = words[0]
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [self.um(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                self.rows.append((self.um(words[3]), self.um(words[4]), int(words[7]), self.um(words[11])))
            elif section == "COMPONENTS" and words[0] == "-":
                self.read_component(words)
            elif section == "PINS" and words[0] == "-":
                self.read_pin(words)
            elif section == "BLOCKAGES" and words[0] == "-":
                self.read_blockage(words)
            elif section == "SPECIALNETS" and words[0] == "-":
                self.read_special(words)
            elif section == "NETS" and words[0] == "-":
                self.read_net(words)

    def read_component(self, words):
        name, master = unescape(words[1]), words[2]
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM"))
            self.components[name] = (master, self.um(words[at + 2]), self.um(words[at + 3]), words[at + 5])
        else:
            self.components[name] = (master, None, None, None)

    def read_pin(self, words):
        name = unescape(words[1])
        layer, box, place, direction = None, None, None, None
        for i, word in enumerate(words):
            if word == "LAYER":
                layer = words[i + 1]
                box = [self.um(words[i + 3]), self.um(words[i + 4]), self.um(words[i + 7]), self.um(words[i + 8])]
            elif word in ("PLACED", "FIXED") and words[i + 1] == "(":
                place = (self.um(words[i + 2]), self.um(words[i + 3]))
            elif word == "DIRECTION":
                direction = words[i + 1]
        if layer is None or place is None:
            self.pins[name] = (layer, None, None, direction)
            return
        centre = (place[0] + (box[0] + box[2]) / 2, place[1] + (box[1] + box[3]) / 2)
        self.pins.setdefault(name, (layer, centre[0], centre[1], direction))

    def read_blockage(self, words):
        kind = "placement" if "PLACEMENT" in words else "routing"
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        if "RECT" in words:
            at = words.index("RECT")
            box = tuple(self.um(words[at + k]) for k in (2, 3, 6, 7))
            self.blockages.append((kind, layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))

    def read_special(self, words):
        net = words[1]
        layer = None
        i = 0
        while i < len(words):
            if words[i] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = words[i + 1]
                width = self.um(words[i + 2])
                points, i = self.read_points(words, i + 3)
                if len(points) >= 2:
                    (x0, y0), (x1, y1) = points[0], points[-1]
                    half = width / 2
                    self.special.append((net, layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
                continue
            i += 1

    def read_points(self, words, i):
        """Points of one wire; shape keywords and via names between them are passed over."""
        points = []
        last = [0.0, 0.0]
        while i < len(words) and words[i] not in ("NEW", ";"):
            if words[i] == "+" and i + 1 < len(words) and words[i + 1] not in ("SHAPE", "MASK", "STYLE"):
                break
            if words[i] != "(":
                i += 1
                continue
            x, y = words[i + 1], words[i + 2]
            last = [last[0] if x == "*" else self.um(x), last[1] if y == "*" else self.um(y)]
            points.append(tuple(last))
            i += 4 if words[i + 3] == ")" else 5
        return points, i

    def read_net(self, words):
        name = unescape(words[1])
        members = []
        i = 2
        while i < len(words):
            if words[i] == "(":
                members.append((unescape(words[i + 1]), words[i + 2]))
                i += 4
            elif words[i] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[i + 1]
                points, i = self.read_points(words, i + 2)
                self.wires.append((name, layer, points))
            else:
                i += 1
        self.nets[name] = members


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


class Library:
    """Sizes and signal pin directions of the LEF macros."""

    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}         # master: {pin: direction}
        for path in paths:
            self.read(Path(path).read_text().splitlines())

    def read(self, lines):
        name, pin, direction = None, None, None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                self.pins[name] = {}
            elif name and len(words) >= 4 and words[0] == "SIZE" and pin is None:
                self.sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin, direction = words[1], None
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                direction = "SUPPLY"
            elif pin and words[:2] == ["END", pin]:
                if direction in ("INPUT", "OUTPUT", "INOUT"):
                    self.pins[name][pin] = direction
                pin = None

    def inputs(self, master):
        return [pin for pin, direction in self.pins.get(master, {}).items() if direction == "INPUT"]

    def outputs(self, master):
        return [pin for pin, direction in self.pins.get(master, {}).items() if direction == "OUTPUT"]


def read_abstract(path):
    """Obstruction and pin rectangles of a block abstract, as (owner, layer, box)."""
    shapes = []
    owner, layer = None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            owner = words[1]
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5 or owner is None or layer is None:
                raise ValueError(f"{path} line {number}: a rectangle that is not plain or has no owner: {line.strip()}")
            box = [float(w) for w in words[1:5]]
            shapes.append((owner, layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
        elif words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"{path} line {number}: a {words[0]} shape, which this check does not read")
    return shapes


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0.0, float("-inf")
        for low, high in spans:
            if high <= top:
                continue
            covered += high - max(low, top)
            top = high
        total += covered * (right - left)
    return total


def clip(rect, bound):
    box = (max(rect[0], bound[0]), max(rect[1], bound[1]), min(rect[2], bound[2]), min(rect[3], bound[3]))
    return box if box[2] > box[0] and box[3] > box[1] else None


class Checker:
    def __init__(self, design, plan, settings, library):
        self.design = design
        self.plan = plan
        self.settings = settings
        self.library = library
        self.sizes = library.sizes
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)

    def macros(self):
        found = {}
        for name, (master, x, y, orient) in self.design.components.items():
            match = ROLE.search(name)
            if master.startswith("RM_IHPSG13") and match:
                kind = match.group(1) or match.group(4)
                index = match.group(2) or match.group(3)
                found[f"{kind}{index}"] = (name, master, x, y, orient)
        return found

    def check_outline(self):
        die = self.design.die
        self.expect(die is not None, "outline: the DEF has no DIEAREA")
        if die is None:
            return
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        self.expect(abs(ratio - self.plan["aspect"]) < 0.01, f"outline: aspect {ratio:.3f}, target {self.plan['aspect']}")
        for planned, actual in zip(self.plan["die"], die):
            self.expect(abs(planned - actual) < TOLERANCE, f"outline: die {die} differs from the plan {self.plan['die']}")

    def check_macros(self):
        found = self.macros()
        self.expect(len(found) == len(self.plan["macros"]), f"macros: found {sorted(found)}, planned {sorted(self.plan['macros'])}")
        for role, target in self.plan["macros"].items():
            if role not in found:
                self.failures.append(f"macros: no SRAM for {role}")
                continue
            name, master, x, y, orient = found[role]
            self.expect(master == target["master"], f"macros: {name} is {master}, planned {target['master']}")
            self.expect(x is not None and abs(x - target["x"]) < TOLERANCE and abs(y - target["y"]) < TOLERANCE,
                        f"macros: {name} at ({x}, {y}), planned ({target['x']}, {target['y']})")
            self.expect(ORIENT.get(orient) == target["orient"], f"macros: {name} is {orient}, planned {target['orient']}")
        core = self.plan["core"]
        south = [found[r] for r in ("factor3", "factor4", "factor5") if r in found]
        self.expect(all(abs(m[3] - core[1]) < TOLERANCE and ORIENT.get(m[4]) == "MX" for m in south),
                    "macros: the south wall is not flush with the core edge with its pins facing north")
        keepout = self.plan["keepout"]
        halo = self.plan["halo"]
        for name, master, x, y, orient in found.values():
            width, height = self.sizes[master]
            self.expect(not overlaps((x - halo, y - halo, x + width + halo, y + height + halo), keepout),
                        f"macros: {name} or its halo reaches into the keep-out")

    def check_keepout(self):
        keepout = tuple(self.plan["keepout"])
        die = self.design.die
        self.expect(die is not None and abs(keepout[2] - die[2]) < TOLERANCE and abs(keepout[3] - die[3]) < TOLERANCE
                    and abs(keepout[2] - keepout[0] - 300) < TOLERANCE and abs(keepout[3] - keepout[1] - 300) < TOLERANCE,
                    f"keep-out: {keepout} is not the 300 um square at the die's north-east corner")
        for name, (master, x, y, orient) in self.design.components.items():
            if x is None:
                continue
            width, height = self.sizes.get(master, (0.0, 0.0))
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            self.expect(not overlaps((x, y, x + width, y + height), keepout), f"keep-out: {name} ({master}) lies in it")
        for x, y, sites, step in self.design.rows:
            self.expect(not overlaps((x, y, x + sites * step, y + 3.78), keepout), f"keep-out: a row at ({x}, {y}) reaches into it")
        for net, layer, box in self.design.special:
            self.expect(layer not in SIGNAL_LAYERS or not overlaps(box, keepout), f"keep-out: {net} has {layer} supply wire in it")
        for net, layer, points in self.design.wires:
            if layer in SIGNAL_LAYERS and points:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.expect(not overlaps((min(xs), min(ys), max(xs) + 0.01, max(ys) + 0.01), keepout),
                            f"keep-out: {net} has {layer} wire in it")
        placement = [b for kind, layer, b in self.design.blockages if kind == "placement"]
        self.expect(any(b[0] <= keepout[0] + TOLERANCE and b[1] <= keepout[1] + TOLERANCE and b[2] >= self.plan["core"][2] - TOLERANCE
                        and b[3] >= self.plan["core"][3] - TOLERANCE for b in placement), "keep-out: no placement blockage covers it")
        # A routed layout keeps its wires out of the square, as checked above;
        # the blockages that hold the router off matter before routing.
        for layer in SIGNAL_LAYERS if not self.design.wires else []:
            routing = [b for kind, blocked, b in self.design.blockages if kind == "routing" and blocked == layer]
            self.expect(any(b[0] <= keepout[0] + TOLERANCE and b[1] <= keepout[1] + TOLERANCE for b in routing),
                        f"keep-out: no {layer} routing blockage covers it")
        pocket = self.plan["pocket"]
        if pocket:
            self.expect(any(abs(b[0] - pocket[0]) < TOLERANCE and abs(b[1] - pocket[1]) < TOLERANCE for b in placement),
                        "pocket: no placement blockage above the lowered bank")

    def check_abstract(self, path):
        keepout = tuple(self.plan["keepout"])
        shapes = read_abstract(path)
        self.expect(any(owner == "OBS" for owner, _, _ in shapes), f"abstract: {path} has no obstruction")
        for layer in SIGNAL_LAYERS:
            inside = [f"{owner} {box}" for owner, blocked, box in shapes if blocked == layer and overlaps(box, keepout)]
            self.expect(not inside, f"abstract: the keep-out is not open on {layer}: {', '.join(inside[:2])}")

    def check_utilization(self):
        core = tuple(self.plan["core"])
        halo = self.plan["halo"]
        blocked = []
        for name, master, x, y, orient in self.macros().values():
            width, height = self.sizes[master]
            blocked.append(clip((x - halo, y - halo, x + width + halo, y + height + halo), core))
        blocked.append(clip(tuple(self.plan["keepout"]), core))
        if self.plan["pocket"]:
            blocked.append(clip(tuple(self.plan["pocket"]), core))
        placeable = (core[2] - core[0]) * (core[3] - core[1]) - union_area([b for b in blocked if b])
        utilization = self.plan["cell_area_um2"] / placeable
        target = self.plan["target_utilization"]
        outline = self.plan["outline"]
        if outline == "frozen":
            self.expect(utilization <= target,
                        f"utilization: {100 * utilization:.2f}% in the frozen die, over the {100 * target:.0f}% ceiling")
        elif outline == "utilization":
            self.expect(abs(utilization - target) < 0.005, f"utilization: {100 * utilization:.1f}%, target {100 * target:.0f}%")
        else:
            self.expect(utilization <= target + 0.005,
                        f"utilization: {100 * utilization:.1f}% over the target where the {outline} sets the size")
        self.utilization = utilization

    def check_pins(self):
        die = self.design.die
        pins = self.plan["pins"]
        for name, (layer, x, y, direction) in self.design.pins.items():
            if name in ("VDD", "VSS"):
                self.expect(layer == "TopMetal1", f"pins: supply pin {name} on {layer}, not TopMetal1")
                continue
            if x is None:
                self.failures.append(f"pins: {name} is not placed")
                continue
            if name.startswith(("gram_", "mf_")):
                low, high = pins["west_gram"] if name.startswith("gram_") else pins["west_mf"]
                self.expect(abs(x - die[0]) < 1.0 and layer == "Metal3" and low - 1 <= y <= high + 1,
                            f"pins: {name} at ({x:.2f}, {y:.2f}) on {layer}, not on the west edge by its banks on Metal3")
            elif name.startswith("sym_"):
                low, high = pins["east_sym"]
                self.expect(abs(x - die[2]) < 1.0 and layer == "Metal3" and low - 1 <= y <= high + 1,
                            f"pins: {name} at ({x:.2f}, {y:.2f}) on {layer}, not on the east edge on Metal3")
            else:
                low, high = pins["south"]
                self.expect(abs(y - die[1]) < 1.0 and layer in ("Metal2", "Metal4") and low - 1 <= x <= high + 1,
                            f"pins: {name} at ({x:.2f}, {y:.2f}) on {layer}, not in the south pin channel on Metal2 or Metal4")

    def check_layers(self):
        self.expect(self.settings.get("MAX_ROUTING_LAYER") == "Metal5",
                    f"layers: the flow routes signals up to {self.settings.get('MAX_ROUTING_LAYER')}, not Metal5")
        for net, layer, points in self.design.wires:
            self.expect(layer in SIGNAL_LAYERS, f"layers: signal net {net} has a wire on {layer}")
        for net, layer, box in self.design.special:
            self.expect(layer != "TopMetal2", f"layers: {net} has a TopMetal2 wire, which belongs to the chip")

    def check_chains(self, chains):
        scan = ScanTrace(self.design, self.library)
        inputs = sorted(p for p in self.design.pins if re.fullmatch(r"scan_in\[\d+\]", p))
        outputs = sorted(p for p in self.design.pins if re.fullmatch(r"scan_out\[\d+\]", p))
        self.expect(len(inputs) == chains and len(outputs) == chains,
                    f"chains: {len(inputs)} scan inputs and {len(outputs)} scan outputs, planned {chains} chains")

        owner = {}
        self.chains = []
        for chain in range(chains):
            clock = "ctl_clk" if chain == chains - 1 else "core_clk"
            found = scan.follow(chain)
            self.chains.append(found)
            self.expect(found.end == f"scan_out[{chain}]",
                        f"chains: scan_in[{chain}] does not reach scan_out[{chain}] through scan flops "
                        f"(broke after {len(found.flops)}: {found.problem})")
            for flop in found.flops:
                self.expect(flop not in owner, f"chains: {flop} is on chain {owner.get(flop)} and chain {chain}")
                owner.setdefault(flop, chain)
            roots = found.clocks(scan)
            for root, flops in roots.items():
                self.expect(root == clock, f"chains: chain {chain} has {len(flops)} flop{'s' * (len(flops) != 1)} clocked from "
                                           f"{root}, not {clock}, such as {flops[0]}")
            last = found.flops[-1] if found.flops else None
            self.expect(last is None or "sync_meta" not in last, f"chains: chain {chain} ends on a synchronizer's first stage {last}")

        lengths = [len(c.flops) for c in self.chains[:chains - 1]]
        if lengths:
            self.expect(max(lengths) - min(lengths) <= CHAIN_SPREAD,
                        f"chains: core_clk chains hold {min(lengths)} to {max(lengths)} flops, more than {CHAIN_SPREAD} apart")
        # Spare flops stay out of every chain, with their clocks tied off.
        spares_on_chains = sorted(flop for flop in owner if flop.startswith(SPARE_PREFIX))
        self.expect(not spares_on_chains, f"chains: {len(spares_on_chains)} spare flops are on a chain, such as {spares_on_chains[:3]}")
        orphans = sorted(f for f in scan.flops - set(owner) if not f.startswith(SPARE_PREFIX))
        self.expect(not orphans, f"chains: {len(orphans)} of {len(scan.flops)} scan flops are on no chain, such as {orphans[:3]}")
        plain = sorted(n for n, (m, *_) in self.design.components.items()
                       if m.startswith("sg13g2_df") and not n.startswith(SPARE_PREFIX))
        self.expect(not plain, f"chains: {len(plain)} flops are not scan flops, such as {plain[:3]}")

    def chain_table(self):
        lines = [f"{'chain':<6} {'flops':>6} {'lockups':>7} {'inverting':>9}  {'end':<12} {'first / last':<40} clock roots"]
        for index, chain in enumerate(self.chains):
            clocks = ", ".join(f"{root} {len(flops)}" for root, flops in chain.roots.items()) or "-"
            first = chain.flops[0] if chain.flops else "-"
            last = chain.flops[-1] if chain.flops else "-"
            lines.append(f"{index:<6} {len(chain.flops):>6} {chain.lockups:>7} {chain.inversions:>9}  "
                         f"{chain.end or 'none':<12} {first + ' / ' + last:<40} {clocks}")
        return lines


SPARE_PREFIX = "spare_"


class Chain:
    def __init__(self):
        self.flops = []
        self.lockups = 0
        self.inversions = 0
        self.end = None
        self.problem = ""
        self.roots = {}

    def clocks(self, scan):
        for flop in self.flops:
            self.roots.setdefault(scan.clock_root(flop), []).append(flop)
        return self.roots


class ScanTrace:
    """Scan paths and clock roots through the DEF's nets."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.masters = {name: master for name, (master, *_) in design.components.items()}
        self.flops = {name for name, master in self.masters.items() if master.startswith("sg13g2_sdf")}
        self.connections = {}  # inst: {pin: net}
        self.loads = {}        # net: [(inst, pin)]
        self.driver = {}       # net: (inst, pin) or (PIN, port)
        self.ports = {}        # net: [port]
        self.port_net = {}
        self.roots = {}
        directions = {name: direction for name, (*_, direction) in design.pins.items()}
        for net, members in design.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    self.port_net[pin] = net
                    self.ports.setdefault(net, []).append(pin)
                    if directions.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.connections.setdefault(inst, {})[pin] = net
                if pin in library.outputs(self.masters.get(inst, "")):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def single_stage(self, master):
        """Input and output pin of a buffer, inverter or delay cell, else None."""
        inputs, outputs = self.library.inputs(master), self.library.outputs(master)
        if len(inputs) == 1 and len(outputs) == 1 and not master.startswith("sg13g2_sdf"):
            return inputs[0], outputs[0]
        return None

    def is_latch(self, master):
        pins = self.library.pins.get(master, {})
        return "D" in pins and ("GATE" in pins or "GATE_N" in pins) and "CLK" not in pins

    def ahead(self, net):
        """Scan flops and scan output ports that a net reaches through buffers, inverters and lockup latches."""
        reached, stack, visited = [], [(net, 0, 0)], set()
        while stack:
            current, inversions, lockups = stack.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            reached += [("port", p, inversions, lockups) for p in self.ports.get(current, []) if p.startswith("scan_out")]
            for inst, pin in self.loads.get(current, []):
                master = self.masters.get(inst, "")
                outputs = self.connections.get(inst, {})
                stage = self.single_stage(master)
                if inst in self.flops and pin == "SCD":
                    reached.append(("flop", inst, inversions, lockups))
                elif stage and pin == stage[0]:
                    inverting = master.startswith("sg13g2_inv")
                    stack.append((outputs.get(stage[1]), inversions + inverting, lockups))
                elif self.is_latch(master) and pin == "D":
                    stack.append((outputs.get("Q"), inversions, lockups + 1))
                    stack.append((outputs.get("Q_N"), inversions + 1, lockups + 1))
        return reached

    def follow(self, index):
        chain = Chain()
        net = self.port_net.get(f"scan_in[{index}]")
        visited = set()
        while True:
            if net is None:
                chain.problem = "no net"
                return chain
            reached = self.ahead(net)
            if len(reached) != 1:
                names = [name for kind, name, *_ in reached]
                chain.problem = f"{len(reached)} scan loads {names[:3]}" if reached else "no scan load"
                return chain
            kind, name, inversions, lockups = reached[0]
            chain.inversions += inversions % 2
            chain.lockups += lockups
            if kind == "port":
                chain.end = name
                if name != f"scan_out[{index}]":
                    chain.problem = f"ends at {name}"
                return chain
            if name in visited:
                chain.problem = f"loops back to {name}"
                return chain
            visited.add(name)
            chain.flops.append(name)
            outputs = self.connections.get(name, {})
            net = outputs.get("Q") or outputs.get("Q_N")

    def clock_root(self, flop):
        """The clock port behind a flop's CLK pin, through buffers, inverters and clock gates."""
        net = self.connections.get(flop, {}).get("CLK")
        path = []
        root = None
        while root is None:
            if net is None:
                root = "no clock net"
            elif net in self.roots:
                root = self.roots[net]
            elif net in path or len(path) > 1000:
                root = f"a loop at {net}"
            else:
                path.append(net)
                inst, pin = self.driver.get(net, (None, None))
                master = self.masters.get(inst, "")
                stage = self.single_stage(master)
                if inst == "PIN":
                    root = pin
                elif inst is None:
                    root = f"undriven net {net}"
                elif stage and pin == stage[1]:
                    net = self.connections[inst].get(stage[0])
                elif pin == "GCLK":
                    net = self.connections[inst].get("CLK")
                else:
                    root = f"{inst} ({master})"
        for visited in path:
            self.roots[visited] = root
        return root


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--abstract", help="the block's LEF abstract, whose keep-out must be open on Metal1 to Metal5")
    args = parser.parse_args()

    design = Def(args.def_path)
    plan = json.loads(Path(args.plan).read_text())
    checker = Checker(design, plan, read_make_settings(args.config), Library(args.lef))
    checker.check_outline()
    checker.check_macros()
    checker.check_keepout()
    checker.check_utilization()
    checker.check_pins()
    checker.check_layers()
    checker.check_chains(args.chains)
    if args.abstract:
        try:
            checker.check_abstract(args.abstract)
        except (OSError, ValueError) as error:
            checker.failures.append(f"abstract: {error}")

    for line in checker.chain_table():
        print(line)
    for failure in checker.failures[:50]:
        print(f"FAIL {failure}")
    if len(checker.failures) > 50:
        print(f"FAIL and {len(checker.failures) - 50} more")
    limit = "ceiling" if plan["outline"] == "frozen" else "target"
    print(f"floorplan check: utilization {100 * checker.utilization:.2f}% "
          f"({limit} {100 * plan['target_utilization']:.0f}%, outline {plan['outline']}), "
          f"{checker.passes} passed, {len(checker.failures)} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
