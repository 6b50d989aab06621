#!/usr/bin/env python3
"""Hold the hand-off views to the routed layout: the abstract's outline, pins and keep-out, and each corner's timing model."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from model_sdc import SdcError, model_constraints  # noqa: E402

BELOW_TOP_METAL = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1"}
POSITION_TOLERANCE = 0.005     # um
SIDE_REACH = 1.0               # um from an edge for a pin to sit on it
DELAY_FLOOR = 5.0              # ps
DELAY_SHARE = 0.01
SESSION_TIMEOUT = 1800         # s
GDS_TOP_METAL = 126            # TopMetal1 in the kit's layer map
GDS_BOUNDARY = (189, 4)        # prBoundary

SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"]
CELL_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}


class CheckError(Exception):
    """An input that can't be read, which fails the check."""


# ABSTRACT

class Lef:
    """Outline, pins and obstructions of the one macro in an abstract."""

    KNOWN = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "SIZE",
             "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS", "END"}

    def __init__(self, path):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.origin_given = False
        self.pins = {}         # name: {"direction", "use", "shapes": [(layer, box)]}
        self.obstructions = []  # (layer, box)
        self.read(Path(path).read_text().splitlines())

    def read(self, lines):
        pin, layer, in_obs = None, None, False
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword not in self.KNOWN and not keyword.startswith("ANTENNA"):
                raise CheckError(f"LEF line {number} not understood: {line.strip()}")
            if keyword == "MACRO":
                if self.name is not None:
                    raise CheckError(f"LEF line {number}: a second macro {words[1]}")
                self.name = words[1]
            elif keyword == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                self.origin = (float(words[1]), float(words[2]))
                self.origin_given = True
            elif keyword == "PIN":
                pin = words[1]
                self.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "DIRECTION" and pin:
                self.pins[pin]["direction"] = words[1]
            elif keyword == "USE" and pin:
                self.pins[pin]["use"] = words[1]
            elif keyword == "OBS":
                in_obs, layer = True, None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if len(words) != 5 or layer is None:
                    raise CheckError(f"LEF line {number}: a rectangle that is not plain or has no layer")
                box = box_of([float(w) for w in words[1:5]])
                if in_obs:
                    self.obstructions.append((layer, box))
                elif pin:
                    self.pins[pin]["shapes"].append((layer, box))
                else:
                    raise CheckError(f"LEF line {number}: a rectangle outside a pin or OBS")
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin, layer = None, None
            elif keyword == "END" and len(words) == 1 and in_obs:
                in_obs, layer = False, None
        if self.name is None or self.size is None:
            raise CheckError("LEF has no macro with a SIZE")


class DefPins:
    """Die, pins and TopMetal1 supply shapes of a routed DEF, read as a stream."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.pins = {}         # name: {"direction", "use", "shapes": [(layer, box)]}
        self.read(path)

    def statements(self, path):
        words = []
        with open(path) as stream:
            for line in stream:
                if ";" not in line:
                    if line.startswith("END "):
                        yield words
                        yield line.split()
                        words = []
                        continue
                    words += line.split()
                    continue
                parts = line.split(";")
                for part in parts[:-1]:
                    yield words + part.split()
                    words = []
                words = parts[-1].split()

    def read(self, path):
        section = None
        for words in self.statements(path):
            if not words:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if section == "PINS":
                    return
                section = None
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES") and len(words) == 2:
                section = words[0]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) / self.units for w in words if re.fullmatch(r"-?\d+", w)]
                self.die = box_of([min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])])
            elif section == "PINS" and words[0] == "-":
                self.read_pin(words)
        raise CheckError("DEF has no complete PINS section")

    def read_pin(self, words):
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        rects = []
        i = 2
        while i < len(words):
            word = words[i]
            if word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                at = i + 2
                if words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                rects.append((words[i + 1], [float(words[at + 1]), float(words[at + 2]), float(words[at + 5]), float(words[at + 6])]))
            elif word in ("PLACED", "FIXED", "COVER") and i + 1 < len(words) and words[i + 1] == "(":
                if not rects:
                    raise CheckError(f"DEF pin {name} is placed without a shape")
                x, y, orient = float(words[i + 2]), float(words[i + 3]), words[i + 5]
                for layer, rect in rects:
                    box = transform(rect, x, y, orient)
                    pin["shapes"].append((layer, box_of([v / self.units for v in box])))
                rects = []
            i += 1
        self.pins[name] = pin


def transform(rect, x, y, orient):
    """A pin rectangle placed at (x, y) in a DEF orientation."""
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
            "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}
    if orient not in turn:
        raise CheckError(f"DEF orientation {orient} not understood")
    points = [turn[orient](a, b) for a, b in corners]
    return [x + min(p[0] for p in points), y + min(p[1] for p in points), x + max(p[0] for p in points), y + max(p[1] for p in points)]


def box_of(values):
    return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


def overlaps(a, b):
    return a[0] < b[2] - POSITION_TOLERANCE and b[0] < a[2] - POSITION_TOLERANCE and \
        a[1] < b[3] - POSITION_TOLERANCE and b[1] < a[3] - POSITION_TOLERANCE


def side(box, outline):
    """The edge of the outline that a pin shape sits on."""
    reach = {"west": box[0] - outline[0], "east": outline[2] - box[2], "south": box[1] - outline[1], "north": outline[3] - box[3]}
    edge, distance = min(reach.items(), key=lambda item: item[1])
    return edge if distance <= SIDE_REACH else "inside"


def edge_name(edge):
    return "no edge" if edge == "inside" else f"the {edge} edge"


def rounded(shapes):
    return sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in shapes)


def check_abstract(lef, design, keepout):
    """Failures of the abstract against the DEF, and a few lines of summary."""
    failures, summary = [], []
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef.size[0] - width) > POSITION_TOLERANCE or abs(lef.size[1] - height) > POSITION_TOLERANCE:
        failures.append(f"outline: LEF SIZE {lef.size[0]} BY {lef.size[1]}, DEF die {width:.3f} by {height:.3f}")
    if abs(lef.origin[0] + die[0]) > POSITION_TOLERANCE or abs(lef.origin[1] + die[1]) > POSITION_TOLERANCE:
        failures.append(f"outline: LEF ORIGIN {lef.origin}, DEF die starts at ({die[0]}, {die[1]})")
    origin = "given" if lef.origin_given else "not given, so 0 0"
    summary.append(f"outline: SIZE {lef.size[0]} BY {lef.size[1]}, ORIGIN {origin}; DEF die {die}")

    outline = (0.0, 0.0, lef.size[0], lef.size[1])
    shift = (lef.origin[0], lef.origin[1])
    counts = {}
    for name in sorted(set(design.pins) | set(lef.pins)):
        if name not in lef.pins:
            failures.append(f"pins: {name} is in the DEF but not in the LEF")
            continue
        if name not in design.pins:
            failures.append(f"pins: {name} is in the LEF but not in the DEF")
            continue
        theirs, ours = design.pins[name], lef.pins[name]
        if theirs["direction"] != ours["direction"]:
            failures.append(f"pins: {name} is {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        placed = [(layer, (b[0] + shift[0], b[1] + shift[1], b[2] + shift[0], b[3] + shift[1])) for layer, b in theirs["shapes"]]
        if rounded(placed) != rounded(ours["shapes"]):
            first = ours["shapes"][0] if ours["shapes"] else None
            failures.append(f"pins: {name} has LEF shapes {rounded(ours['shapes'])[:2]}, DEF {rounded(placed)[:2]}")
            if first and placed:
                lef_side, def_side = side(first[1], outline), side(placed[0][1], outline)
                if lef_side != def_side:
                    failures.append(f"pins: {name} is on {edge_name(lef_side)} in the LEF, {edge_name(def_side)} in the DEF")
        if ours["shapes"]:
            key = (ours["use"], side(ours["shapes"][0][1], outline) if ours["use"] == "SIGNAL" else "straps",
                   "/".join(sorted({layer for layer, _ in ours["shapes"]})))
            counts[key] = counts.get(key, 0) + 1
        else:
            failures.append(f"pins: {name} has no shape in the LEF")
    for (use, where, layers), count in sorted(counts.items()):
        summary.append(f"pins: {count:4d} {use.lower()} on {where}, {layers}")

    square = keepout
    if not (abs(square[2] - outline[2]) <= POSITION_TOLERANCE and abs(square[3] - outline[3]) <= POSITION_TOLERANCE
            and abs(square[2] - square[0] - 300) <= POSITION_TOLERANCE and abs(square[3] - square[1] - 300) <= POSITION_TOLERANCE):
        failures.append(f"keep-out: {square} is not the 300 um square at the outline's north-east corner")
    inside = [("OBS", layer, box) for layer, box in lef.obstructions if layer in BELOW_TOP_METAL and overlaps(box, square)]
    inside += [(name, layer, box) for name, pin in lef.pins.items() for layer, box in pin["shapes"]
               if layer in BELOW_TOP_METAL and overlaps(box, square)]
    for owner, layer, box in inside:
        failures.append(f"keep-out: {owner} has a {layer} shape {box} in it")
    layers = sorted({layer for layer, _ in lef.obstructions})
    crossing = sorted({layer for layer, box in lef.obstructions if overlaps(box, square)} |
                      {layer for pin in lef.pins.values() for layer, box in pin["shapes"] if overlaps(box, square)})
    summary.append(f"keep-out: {square}; obstructions on {', '.join(layers)}; shapes in it on {', '.join(crossing) or 'no layer'}")
    return failures, summary


def read_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the KLayout Python module is missing, so the GDS can't be read") from None
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def check_gds_keepout(layout, lef, keepout):
    """Failures of the GDS in the keep-out: nothing but TopMetal1, and that exactly the LEF's pin shapes."""
    import klayout.db as db
    unit = layout.dbu
    square = db.Box(*[round(v / unit) for v in keepout])
    inner = square.enlarged(-1, -1)
    top = layout.top_cell()
    failures, metal = [], db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, inner))
        if shapes.is_empty() or (info.layer, info.datatype) == GDS_BOUNDARY:
            continue
        if info.layer == GDS_TOP_METAL:
            if info.datatype == 0:
                metal += shapes
            continue
        failures.append(f"gds: layer {info.layer}/{info.datatype} has {shapes.count()} shapes in the keep-out")
    metal = (metal & db.Region(square)).merged()
    pins = db.Region()
    for pin in lef.pins.values():
        for layer, box in pin["shapes"]:
            if layer == "TopMetal1":
                pins.insert(db.Box(*[round(v / unit) for v in box]))
    pins = (pins & db.Region(square)).merged()
    if not (metal ^ pins).is_empty():
        failures.append(f"gds: TopMetal1 in the keep-out ({metal.count()} shapes) is not exactly the LEF's TopMetal1 pins "
                        f"there ({pins.count()} shapes)")
    return failures, metal.count()


# TIMING

# Each port's worst path at each clock and check, with what the comparison
# needs of it. Both sessions run the same procedure. An input is searched one
# capture clock at a time, because the layout puts recovery and removal
# checks in a path group of their own, which would otherwise give one path
# for all clocks, while the model holds them as setup and hold arcs in each
# clock's group.
ARC_PROC = r"""
proc write_port_arcs {file_name} {
    set out [open $file_name w]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set searches [lmap clock [all_clocks] {list -from $port -to $clock}]
        } elseif {$direction eq "output"} {
            set searches [list [list -to $port]]
        } else {
            continue
        }
        foreach side {max min} {
            foreach search $searches {
                foreach end [find_timing_paths {*}$search -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    if {[$end is_unconstrained]} continue
                    set clock [$end target_clk]
                    set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
                    set start [[$end path] start_path]
                    puts $out [join [list ARC [get_full_name $port] $direction $side $clock_name [$end check_role] \
                        [$end is_path_delay] [$end slack] [$end data_arrival_time] [$end data_required_time] \
                        [$start arrival] [$end target_clk_delay] [$end margin]] "|"]
                }
            }
        }
    }
    puts $out END
    close $out
}
"""

# Lines that the sessions may print besides the arcs.
QUIET_LINES = [
    re.compile(r"\[INFO [A-Z]+-\d+\] .*"),
    re.compile(r"(Warning 1010:|\[WARNING STA-1010\]) No common period was found between clocks \w+ and \w+\."),
]


def library_files(corner):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    cells = platform / "lib" / f"sg13g2_stdcell_{CELL_CORNER[corner]}.lib"
    srams = [sram_dir / "lib" / f"{sram}_{SRAM_CORNER[corner]}.lib" for sram in SRAMS]
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"] + \
        [sram_dir / "lef" / f"{sram}.lef" for sram in SRAMS]
    return cells, srams, lefs


def constraints(sdc, mode):
    return f"set ::clock_tree_built 1\nset ::SDC_MODE {mode}\nread_sdc {tcl_path(sdc)}\n"


def model_copy(sdc, path):
    """The constraints as the models were written from them: see scripts/model_sdc.py.

    Both sessions read this copy. It has no driving cells, since a driving
    cell gives a different delay into the model's lumped pin than into the
    routed net, which is the top's business, not the model's. The resets and
    test controls are timed against each clock as ordinary checks rather
    than by the block's raw-delay bounds, which the layout would report with
    the clock latency left in and a model always has it taken off.
    """
    try:
        text, _, _ = model_constraints(Path(sdc).read_text())
    except SdcError as error:
        raise CheckError(f"constraints {sdc}: {error}") from None
    Path(path).write_text(text)
    return path


def tcl_path(path):
    return "{" + str(Path(path).resolve()) + "}"


def wrapper(netlist, path):
    """A top that holds the model as its one instance, with the block's ports."""
    declarations = []
    with open(netlist) as stream:
        inside = False
        for line in stream:
            if re.match(r"\s*module\s+seedeater\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|endmodule)\b|\s*\w+\s+\S+\s*\(", line) and declarations:
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
                if match:
                    declarations.append(match.groups())
    if not declarations:
        raise CheckError(f"no port declarations of module seedeater in {netlist}")
    names = [name for _, _, name in declarations]
    text = [f"module seedeater_top ({', '.join(names)});"]
    text += [f"  {direction} {width or ''} {name};" for direction, width, name in declarations]
    text += [f"  seedeater u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule", ""]
    Path(path).write_text("\n".join(text))
    return names


def run_session(tool, script, work, label, threads):
    """Run one timing session; its arcs, or a CheckError."""
    script_path = work / f"{label}.tcl"
    arcs_path = work / f"{label}.arcs"
    script_path.write_text(ARC_PROC + script + f"write_port_arcs {tcl_path(arcs_path)}\n")
    command = [tool, "-no_splash", "-threads", str(threads), "-exit", str(script_path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT, check=False)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: the timing session did not end within {SESSION_TIMEOUT} s") from None
    (work / f"{label}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{label}: {tool} ended with {result.returncode}; see {work / (label + '.log')}")
    for line in (result.stdout + result.stderr).splitlines():
        if line.strip() and not any(pattern.fullmatch(line.strip()) for pattern in QUIET_LINES):
            raise CheckError(f"{label}: unparsed line from {tool}: {line.strip()}")
    if not arcs_path.exists():
        raise CheckError(f"{label}: the session wrote no arcs")
    return read_arcs(arcs_path.read_text().splitlines(), label)


def read_arcs(lines, label):
    """The worst path of each port, clock and side, by slack."""
    arcs = {}
    if not lines or lines[-1] != "END":
        raise CheckError(f"{label}: the arc list ends early")
    for line in lines[:-1]:
        fields = line.split("|")
        if len(fields) != 13 or fields[0] != "ARC":
            raise CheckError(f"{label}: unparsed arc line: {line}")
        try:
            numbers = [float(value) * 1e12 for value in fields[7:13]]
        except ValueError:
            raise CheckError(f"{label}: unparsed arc line: {line}") from None
        slack, arrival, required, start, clock_delay, margin = numbers
        entry = {"direction": fields[2], "role": fields[5], "path_delay": fields[6] == "1", "slack": slack,
                 "arrival": arrival, "required": required, "start": start, "clock_delay": clock_delay, "margin": margin}
        key = (fields[1], fields[4], fields[3])
        if key not in arcs or slack < arcs[key]["slack"]:
            arcs[key] = entry
    return arcs


def arc_value(entry, side):
    """The arc in ps: setup or hold time at the port, or clock to output."""
    if entry["direction"] == "output":
        return entry["arrival"]
    delay = entry["arrival"] - entry["start"]
    clock = 0.0 if entry["path_delay"] else entry["clock_delay"]
    return delay - clock + entry["margin"] if side == "max" else entry["margin"] + clock - delay


def comparable(entry, side):
    """The part of the path that the block sets; the rest is the same SDC in both sessions."""
    if entry["direction"] == "output":
        return entry["arrival"]
    delay = entry["arrival"] - entry["start"]
    return delay - entry["required"] if side == "max" else entry["required"] - delay


def read_waivers(path):
    """Waived arcs as (corner, port, clock, arc) -> (bound ps, reason). A waiver
    lets the model differ from the layout on one side only, up to its bound."""
    waivers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            corner, port, clock, kind, bound, reason = fields
            bound = float(bound)
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed waiver line: {line}") from None
        if corner not in ("slow", "fast") or bound == 0 or not reason.strip():
            raise CheckError(f"{path}:{number}: a waiver names slow or fast, a bound other than 0 and a reason")
        waivers[(corner, port, clock, kind)] = (bound, reason.strip())
    return waivers


def compare_arcs(model, routed, waivers=None, corner=None):
    """Rows of the comparison and the failures. A waived arc passes while its
    difference lies between 0 and the waiver's bound; the waivers used are
    returned in the rows' last field."""
    waivers = waivers or {}
    rows, failures = [], []
    for key in sorted(set(model) | set(routed)):
        port, clock, side = key
        if key not in model:
            failures.append(f"{port} {side} at {clock}: the layout has the arc, the model not")
            continue
        if key not in routed:
            failures.append(f"{port} {side} at {clock}: the model has the arc, the layout not")
            continue
        ours, theirs = model[key], routed[key]
        if ours["direction"] != theirs["direction"]:
            failures.append(f"{port}: {ours['direction']} in the model, {theirs['direction']} in the layout")
            continue
        reference = arc_value(theirs, side)
        difference = comparable(ours, side) - comparable(theirs, side)
        limit = max(DELAY_FLOOR, DELAY_SHARE * abs(reference))
        kind = ("clock to output" if theirs["direction"] == "output" else theirs["role"]) + " " + side
        waiver = waivers.pop((corner, port, clock, kind), None)
        rows.append((port, clock, kind, reference, reference + difference, difference, limit, waiver))
        if waiver is not None:
            bound, reason = waiver
            if not min(0.0, bound) <= difference <= max(0.0, bound):
                failures.append(f"{port} {kind} at {clock}: model {reference + difference:.1f} ps, layout {reference:.1f} ps, "
                                f"{difference:+.1f} ps, outside the waiver's 0 to {bound:+.1f} ps")
        elif abs(difference) > limit:
            failures.append(f"{port} {kind} at {clock}: model {reference + difference:.1f} ps, layout {reference:.1f} ps, "
                            f"{difference:+.1f} ps over the {limit:.1f} ps allowed")
    for (waived_corner, port, clock, kind) in list(waivers):
        if waived_corner == corner:
            failures.append(f"waiver for {port} {kind} at {clock} matches no arc")
    return rows, failures


def check_corner(corner, args, work):
    views = Path(args.views)
    model_lib, spef = views / f"seedeater_{corner}.lib", views / f"seedeater_{corner}.spef"
    cells, srams, lefs = library_files(corner)
    for path in [model_lib, spef, cells, *srams, *lefs, Path(args.def_path), Path(args.netlist), Path(args.sdc)]:
        if not path.is_file():
            raise CheckError(f"{corner}: missing file {path}")

    sdc = model_copy(args.sdc, work / "constraints.sdc")
    wrapper(args.netlist, work / "model_top.v")
    model_script = f"read_liberty {tcl_path(cells)}\nread_liberty {tcl_path(model_lib)}\n" \
                   f"read_verilog {tcl_path(work / 'model_top.v')}\nlink_design seedeater_top\n" + constraints(sdc, args.mode)
    model = run_session(args.sta, model_script, work, f"{corner}_model", args.threads)

    # The DEF, not the netlist, since the netlist leaves out the antenna
    # diodes that the parasitics and the model count on the port nets.
    routed_script = "".join(f"read_lef {tcl_path(lef)}\n" for lef in lefs)
    routed_script += "".join(f"read_liberty {tcl_path(lib)}\n" for lib in [cells, *srams])
    routed_script += f"read_def {tcl_path(args.def_path)}\nread_spef {tcl_path(spef)}\n" + constraints(sdc, args.mode)
    routed = run_session(args.openroad, routed_script, work, f"{corner}_routed", args.threads)
    waivers = {key: value for key, value in args.waivers.items() if key[0] == corner}
    return compare_arcs(model, routed, waivers, corner)


def print_table(corner, rows):
    print(f"{corner}: {'port':<16} {'clock':<9} {'arc':<21} {'layout ps':>10} {'model ps':>10} {'diff ps':>8} {'limit':>6}")
    for port, clock, kind, reference, value, difference, limit, waiver in rows:
        mark = "" if abs(difference) <= limit else "  MISS"
        if waiver is not None and mark:
            mark = f"  MISS, WAIVED up to {waiver[0]:+.1f} ps: {waiver[1]}"
        print(f"{corner}: {port:<16} {clock:<9} {kind:<21} {reference:10.1f} {value:10.1f} {difference:+8.1f} {limit:6.1f}{mark}")
    waived = [row for row in rows if row[7] is not None and abs(row[5]) > row[6]]
    if waived:
        print(f"{corner}: {len(waived)} arcs outside the limit under a waiver")
    if rows:
        worst = max(rows, key=lambda row: abs(row[5]) / row[6])
        print(f"{corner}: {len(rows)} arcs, worst {worst[0]} {worst[2]} at {worst[1]}, {worst[5]:+.1f} ps "
              f"against {worst[6]:.1f} allowed; largest difference {max(abs(row[5]) for row in rows):.1f} ps")


# SELF-TEST

def doctored_lef(text, keepout):
    """The abstract with one signal pin moved along its edge and an obstruction put into the keep-out."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.split()[:1] == ["RECT"] and any(l.split()[:2] == ["LAYER", "Metal2"] or l.split()[:2] == ["LAYER", "Metal3"]
                                                 for l in lines[index - 2:index]):
            words = line.split()
            lines[index] = line.replace(" ".join(words[1:5]), " ".join(f"{float(v) + 10:.3f}" for v in words[1:5]))
            moved = index
            break
    else:
        raise CheckError("self-test: no signal pin to move")
    pin = next(l.split()[1] for l in reversed(lines[:moved]) if l.split()[:1] == ["PIN"])
    obs = next(i for i, l in enumerate(lines) if l.split()[:1] == ["OBS"])
    square = f"     RECT  {keepout[0] + 10} {keepout[1] + 10} {keepout[0] + 20} {keepout[1] + 20} ;\n"
    lines[obs + 1:obs + 1] = ["    LAYER Metal3 ;\n", square]
    return "".join(lines), pin


def doctored_model(text):
    """The timing model with the first clock-to-output table of one output raised by 50 ps."""
    match = re.search(r'pin\("(sym_data\[\d+\]|reg_rdata\[\d+\])"\)\s*\{', text)
    if not match:
        raise CheckError("self-test: no output pin in the model")
    table = re.compile(r'(cell_rise\(\w+\)\s*\{\s*values\()([^)]*)(\))')
    found = table.search(text, match.end())
    if not found:
        raise CheckError("self-test: no clock-to-output table")
    raised = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda m: f"{float(m.group(0)) + 0.05:.5f}", found.group(2))
    text = text[:found.start(2)] + raised + text[found.end(2):]
    # The early arc with the sdf_cond comes first; raise the late one as well.
    later = table.search(text, found.start(2) + len(raised))
    if later:
        raised_late = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda m: f"{float(m.group(0)) + 0.05:.5f}", later.group(2))
        text = text[:later.start(2)] + raised_late + text[later.end(2):]
    return text, match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--netlist", help="routed netlist, for the block's ports (default: the views' seedeater.v)")
    parser.add_argument("--plan", required=True, help="floorplan.json with the keep-out")
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    parser.add_argument("--mode", default="flow", help="SDC mode the models were written in")
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the sessions' scripts and logs")
    parser.add_argument("--gds", help="the views' GDS, whose keep-out holds only TopMetal1 (default: the views' seedeater.gds)")
    parser.add_argument("--waivers", dest="waiver_file", help="tab-separated waived arcs: corner, port, clock, arc, bound in ps, reason")
    parser.add_argument("--selftest", action="store_true", help="also run on a doctored LEF and a doctored model of each corner, which must fail")
    args = parser.parse_args()
    args.netlist = args.netlist or str(Path(args.views) / "seedeater.v")

    failures = []
    waived = 0
    args.waivers = {}
    work = Path(args.work or tempfile.mkdtemp(prefix="check_views_"))
    work.mkdir(parents=True, exist_ok=True)
    try:
        args.waivers = read_waivers(args.waiver_file) if args.waiver_file else {}
        keepout = tuple(json.loads(Path(args.plan).read_text())["keepout"])
        lef_path = Path(args.views) / "seedeater.lef"
        if not lef_path.is_file():
            raise CheckError(f"missing file {lef_path}")
        design = DefPins(args.def_path)
        lef = Lef(lef_path)
        problems, summary = check_abstract(lef, design, keepout)
        for line in summary:
            print(f"abstract: {line}")
        failures += [f"abstract: {problem}" for problem in problems]

        layout = read_gds(args.gds or Path(args.views) / "seedeater.gds")
        problems, straps = check_gds_keepout(layout, lef, keepout)
        print(f"gds: keep-out holds {straps} TopMetal1 shapes, the LEF's pins, and nothing else" if not problems else
              f"gds: {len(problems)} faults in the keep-out")
        failures += problems
        if args.selftest:
            west = (keepout[0] - 600, keepout[1], keepout[2] - 600, keepout[3])
            caught, _ = check_gds_keepout(layout, lef, west)
            print(f"self-test: keep-out square moved 600 um west into the logic: {len(caught)} GDS faults")
            for problem in caught[:3]:
                print(f"self-test:   {problem}")
            if not caught:
                failures.append("self-test: the GDS part found nothing in a square full of logic")

        if args.selftest:
            text, pin = doctored_lef(lef_path.read_text(), keepout)
            doctored = work / "doctored.lef"
            doctored.write_text(text)
            caught, _ = check_abstract(Lef(doctored), design, keepout)
            print(f"self-test: doctored LEF ({pin} moved 10 um, a Metal3 obstruction in the keep-out): {len(caught)} failures")
            for problem in caught:
                print(f"self-test:   {problem}")
            if not any(pin in p for p in caught) or not any("keep-out" in p for p in caught):
                failures.append("self-test: the doctored LEF was not caught")

        if not args.corners:
            print("timing: no corner named, so no model was timed")
        for corner in args.corners:
            corner_work = work / corner
            corner_work.mkdir(exist_ok=True)
            rows, problems = check_corner(corner, args, corner_work)
            print_table(corner, rows)
            waived += sum(1 for row in rows if row[7] is not None and abs(row[5]) > row[6])
            failures += [f"{corner}: {problem}" for problem in problems]
            if not rows:
                failures.append(f"{corner}: no arc was compared")
            if args.selftest:
                failures += selftest_model(corner, args, corner_work)
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures, {waived} arcs outside the limit under a waiver")
    sys.exit(1 if failures else 0)


def selftest_model(corner, args, work):
    """Time a doctored copy of the corner's model against the routed arcs already found; it must miss."""
    model_path = Path(args.views) / f"seedeater_{corner}.lib"
    text, port = doctored_model(model_path.read_text())
    session = work / "doctored"
    session.mkdir(exist_ok=True)
    doctored = session / model_path.name
    doctored.write_text(text)
    cells, _, _ = library_files(corner)
    script = f"read_liberty {tcl_path(cells)}\nread_liberty {tcl_path(doctored)}\n" \
             f"read_verilog {tcl_path(work / 'model_top.v')}\nlink_design seedeater_top\n" + \
             constraints(work / "constraints.sdc", args.mode)
    model = run_session(args.sta, script, session, f"{corner}_doctored_model", args.threads)
    routed = read_arcs((work / f"{corner}_routed.arcs").read_text().splitlines(), f"{corner}_routed")
    _, caught = compare_arcs(model, routed, {key: value for key, value in args.waivers.items() if key[0] == corner}, corner)
    hits = [problem for problem in caught if problem.startswith(port + " ")]
    print(f"self-test: doctored {corner} model ({port} clock to output +50 ps): {len(hits)} of its arcs caught")
    for problem in hits:
        print(f"self-test:   {problem}")
    return [] if hits else [f"self-test: the doctored {corner} model was not caught"]


if __name__ == "__main__":
    main()
