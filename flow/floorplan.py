#!/usr/bin/env python3
"""Lay out the seedeater floorplan in the frozen die, or size the die from the netlist, and write the floorplan scripts."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# TARGETS
ASPECT = 1.15                  # die width over die height
UTILIZATION = 0.62             # cell area over the placeable area
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH     # die edge to core edge
MARGIN_Y = 3 * ROW_HEIGHT
KEEPOUT = 300.0                # square at the die's north-east corner
HALO = 10.0                    # placement halo round every macro
WALL_SPACING = 10.0            # between macros of one wall
PIN_CHANNEL = 50.0             # south pins, east of the south wall
MIN_CHANNEL = 60.0             # least channel in front of a row of macro pins
STREAM_WINDOW = 100.0          # length of edge given to each stream's pins

# MACROS
FACTOR = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
GRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MF = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
ROLES = {
    "factor": (FACTOR, 6),
    "gram": (GRAM, 2),
    "mf": (MF, 2),
}

# Scan flops that replace the plain ones at the floorplan.
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def count_cells(netlist, known):
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in known:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def union_area(rects):
    """Area covered by axis-parallel rectangles (x0, y0, x1, y1)."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high <= top:
                continue
            covered += high - max(low, top)
            top = high
        total += covered * (right - left)
    return total


def clip(rect, bound):
    x0, y0 = max(rect[0], bound[0]), max(rect[1], bound[1])
    x1, y1 = min(rect[2], bound[2]), min(rect[3], bound[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def snap(value, grid):
    return round(value / grid) * grid


def plan(core_w, core_h, sizes):
    """Macro places, blockages and pin windows for a core of the given size (die coordinates)."""
    fw, fh = sizes[FACTOR]
    gw, gh = sizes[GRAM]
    mw, mh = sizes[MF]
    die_w, die_h = core_w + 2 * MARGIN_X, core_h + 2 * MARGIN_Y
    cx0, cy0 = MARGIN_X, MARGIN_Y
    cx1, cy1 = cx0 + core_w, cy0 + core_h
    keepout = (die_w - KEEPOUT, die_h - KEEPOUT, die_w, die_h)
    macros = {}

    # South wall, pins facing north into the band
    for slot, index in enumerate((3, 4, 5)):
        macros[f"factor{index}"] = (cx0 + slot * (fw + WALL_SPACING), cy0, "MX")
    wall_end = cx0 + 3 * fw + 2 * WALL_SPACING

    # North wall, pins facing south; bank 2 drops below the keep-out where
    # the keep-out reaches over it, and the pocket above it is closed.
    for slot, index in enumerate((0, 1)):
        macros[f"factor{index}"] = (cx0 + slot * (fw + WALL_SPACING), cy1 - fh, "R0")
    bank2_x = cx0 + 2 * (fw + WALL_SPACING)
    if bank2_x + fw + HALO > keepout[0]:
        bank2_y = min(cy1, keepout[1] - HALO) - fh
        bank2_y = math.floor(bank2_y / ROW_HEIGHT) * ROW_HEIGHT
        pocket = (bank2_x - HALO, bank2_y + fh + HALO, keepout[0], cy1)
    else:
        bank2_y = cy1 - fh
        pocket = None
    macros["factor2"] = (bank2_x, bank2_y, "R0")

    # West column: matched-filter pair below the Gram pair, each facing its channel
    band_low, band_high = cy0 + fh, cy1 - fh
    spare = (band_high - band_low) - 2 * mh - 2 * gh - 2 * HALO
    channel = spare / 4
    y = band_low + channel
    macros["mf0"] = (cx0, y, "MX")
    mf_channel = (y + mh, y + mh + channel)
    macros["mf1"] = (cx0, mf_channel[1], "R0")
    y = mf_channel[1] + mh + 2 * HALO
    macros["gram0"] = (cx0, y, "MX")
    gram_channel = (y + gh, y + gh + channel)
    macros["gram1"] = (cx0, gram_channel[1], "R0")

    # Pin windows on the die edges
    def window(channel_span):
        middle = (channel_span[0] + channel_span[1]) / 2
        half = min(STREAM_WINDOW, channel_span[1] - channel_span[0]) / 2
        return (round(middle - half, 2), round(middle + half, 2))

    east_low = cy0 + fh + HALO
    east_high = bank2_y - HALO
    east_middle = (east_low + east_high) / 2
    pins = {
        "west_gram": window(gram_channel),
        "west_mf": window(mf_channel),
        "east_sym": (round(east_middle - STREAM_WINDOW / 2, 2), round(east_middle + STREAM_WINDOW / 2, 2)),
        "south": (round(wall_end + 2.0, 2), round(min(cx1, wall_end + PIN_CHANNEL) - 2.0, 2)),
    }

    placed = {}
    for role, (x, y, orient) in macros.items():
        master = {"f": FACTOR, "g": GRAM, "m": MF}[role[0]]
        width, height = sizes[master]
        x, y = round(snap(x, 0.005), 3), round(snap(y, 0.005), 3)
        placed[role] = {"master": master, "x": x, "y": y, "orient": orient,
                        "box": [x, y, round(x + width, 3), round(y + height, 3)]}
    return {
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [round(cx0, 3), round(cy0, 3), round(cx1, 3), round(cy1, 3)],
        "keepout": [round(v, 3) for v in keepout],
        "pocket": [round(v, 3) for v in pocket] if pocket else None,
        "macros": placed,
        "channel": round(channel, 2),
        "wall_end": round(wall_end, 3),
        "pins": pins,
    }


def placeable_area(layout):
    core = tuple(layout["core"])
    blocked = []
    for macro in layout["macros"].values():
        x0, y0, x1, y1 = macro["box"]
        blocked.append(clip((x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO), core))
    blocked.append(clip(tuple(layout["keepout"]), core))
    if layout["pocket"]:
        blocked.append(clip(tuple(layout["pocket"]), core))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core_area - union_area([r for r in blocked if r])


def core_for_height(core_h):
    die_h = core_h + 2 * MARGIN_Y
    return ASPECT * die_h - 2 * MARGIN_X


def least_core(sizes):
    """The south wall with its pin channel, and the west column, set the least core."""
    fw, fh = sizes[FACTOR]
    gw, gh = sizes[GRAM]
    mw, mh = sizes[MF]
    least_w = 3 * fw + 2 * WALL_SPACING + PIN_CHANNEL
    least_h = 2 * fh + 2 * mh + 2 * gh + 4 * MIN_CHANNEL + 2 * HALO
    return least_w, least_h


def frozen_core(die_w, die_h, sizes):
    sites = round((die_w - 2 * MARGIN_X) / SITE_WIDTH)
    rows = round((die_h - 2 * MARGIN_Y) / ROW_HEIGHT)
    core_w, core_h = sites * SITE_WIDTH, rows * ROW_HEIGHT
    if abs(core_w + 2 * MARGIN_X - die_w) > 0.001 or abs(core_h + 2 * MARGIN_Y - die_h) > 0.001:
        sys.exit(f"floorplan: die {die_w} x {die_h} um gives no core of whole sites and rows")
    least_w, least_h = least_core(sizes)
    if core_w < least_w or core_h < least_h:
        sys.exit(f"floorplan: die {die_w} x {die_h} um is below the least core of {least_w:.2f} x {least_h:.2f} um")
    return core_w, core_h


def size_core(cell_area, sizes):
    """Smallest core at the aspect ratio whose placeable area holds the cells at the target."""
    needed = cell_area / UTILIZATION
    low, high = 500.0, 6000.0
    for _ in range(60):
        middle = (low + high) / 2
        if placeable_area(plan(core_for_height(middle), middle, sizes)) >= needed:
            high = middle
        else:
            low = middle
    core_h = high
    core_w = core_for_height(core_h)
    outline = "utilization"

    least_w, least_h = least_core(sizes)
    if core_w < least_w:
        core_w = least_w
        core_h = (core_w + 2 * MARGIN_X) / ASPECT - 2 * MARGIN_Y
        outline = "south wall"
    if core_h < least_h:
        core_h = least_h
        core_w = core_for_height(core_h)
        outline = "west column"
    core_w = math.ceil(core_w / SITE_WIDTH) * SITE_WIDTH
    core_h = math.ceil(core_h / ROW_HEIGHT) * ROW_HEIGHT
    return core_w, core_h, outline


def macro_tcl(layout):
    lines = [
        "set block [ord::get_db_block]",
        "set tech [ord::get_db_tech]",
        "",
        "# MACROS BY ROLE",
        "# Each SRAM is found by its master and the bank index in its path.",
        "set roles {}",
        "foreach inst [$block getInsts] {",
        "    if {![[$inst getMaster] isBlock]} { continue }",
        "    set name [string map {\\\\ {}} [$inst getName]]",
        "    set master [[$inst getMaster] getName]",
        "    if {![regexp {u_(factor|gram|mf)_bank\\[(\\d+)\\]|\\[(\\d+)\\]\\.u_(factor|gram|mf)} $name -> kind index index2 kind2]} {",
        "        error \"floorplan: no role for macro $name\"",
        "    }",
        "    if {$kind eq \"\"} { set kind $kind2; set index $index2 }",
        "    if {[dict exists $roles $kind$index]} { error \"floorplan: two macros for $kind$index\" }",
        "    dict set roles $kind$index [$inst getName]",
        "}",
        f"if {{[dict size $roles] != {sum(n for _, n in ROLES.values())}}} {{",
        "    error \"floorplan: found [dict keys $roles]\"",
        "}",
        "",
        "# MACRO PLACES",
    ]
    for role, macro in sorted(layout["macros"].items()):
        lines.append(
            f"place_macro -macro_name [dict get $roles {role}] -location {{{macro['x']} {macro['y']}}} "
            f"-orientation {macro['orient']} -exact"
        )
    lines += [
        "foreach name [dict values $roles] {",
        "    set inst [$block findInst $name]",
        "    $inst setPlacementStatus FIRM",
        f"    set halo [ord::microns_to_dbu {HALO}]",
        "    $inst setHalo $halo $halo $halo $halo 0",
        "}",
        "",
        "proc blockage_box {block box} {",
        "    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1",
        "    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]",
        "    return $blockage",
        "}",
        "",
        "# KEEP-OUT",
        "# The corner belongs to the chip's process monitor: no cells, and no wires below TopMetal1.",
    ]
    keepout = layout["keepout"]
    pocket = layout["pocket"]
    pocket_lines = [
        "",
        "# POCKET",
        "# The strip above the lowered bank is closed to cells, as it has no room for a lane.",
        f"blockage_box $block {{{' '.join(str(v) for v in pocket)}}}",
    ] if pocket else []
    lines += [
        f"set keepout {{{' '.join(str(v) for v in keepout)}}}",
        "blockage_box $block $keepout",
        "lassign [lmap value $keepout {ord::microns_to_dbu $value}] x0 y0 x1 y1",
        "foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {",
        "    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1",
        "}",
    ] + pocket_lines + [
        "",
        "# ROWS",
        "# Rows that reach into the keep-out are cut back, so that no rail runs there.",
        "foreach row [$block getRows] {",
        "    set box [$row getBBox]",
        "    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0} { continue }",
        "    set site [$row getSite]",
        "    set name [$row getName]",
        "    set origin [$row getOrigin]",
        "    set orient [$row getOrient]",
        "    set spacing [$row getSpacing]",
        "    set sites [expr {($x0 - [lindex $origin 0]) / $spacing}]",
        "    odb::dbRow_destroy $row",
        "    if {$sites > 0} {",
        "        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing",
        "    }",
        "}",
    ]
    return "\n".join(lines) + "\n"


def io_tcl(layout):
    pins = layout["pins"]
    gram = pins["west_gram"]
    mf = pins["west_mf"]
    sym = pins["east_sym"]
    south = pins["south"]
    return "\n".join([
        "# WEST STREAMS",
        f"set_io_pin_constraint -pin_names [get_ports gram_*] -region left:{gram[0]}-{gram[1]}",
        f"set_io_pin_constraint -pin_names [get_ports mf_*] -region left:{mf[0]}-{mf[1]}",
        "",
        "# EAST SOFT SYMBOLS",
        f"set_io_pin_constraint -pin_names [get_ports sym_*] -region right:{sym[0]}-{sym[1]}",
        "",
        "# SOUTH CHANNEL",
        "set south_ports [get_ports {core_clk ctl_clk core_rst_n ctl_rst_n reg_* scan_* test_mode}]",
        f"set_io_pin_constraint -pin_names $south_ports -region bottom:{south[0]}-{south[1]}",
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die frozen at RTL freeze, in um; without it the die is sized from the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    for master, _ in ROLES.values():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
    areas = read_liberty_areas(args.liberty)
    counts = count_cells(args.netlist, set(areas) | set(sizes))
    macros = sum(counts.get(master, 0) for master, _ in ROLES.values())
    if macros != sum(n for _, n in ROLES.values()):
        sys.exit(f"floorplan: netlist holds {macros} SRAMs, expected 10")
    cells = {name: n for name, n in counts.items() if name not in sizes}
    synth_area = sum(areas[name] * n for name, n in cells.items())
    scan_area = sum((areas[SCAN_TWIN[name]] - areas[name]) * n for name, n in cells.items() if name in SCAN_TWIN)
    cell_area = synth_area + scan_area

    if args.die:
        core_w, core_h = frozen_core(*args.die, sizes)
        outline = "frozen"
    else:
        core_w, core_h, outline = size_core(cell_area, sizes)
    layout = plan(core_w, core_h, sizes)
    placeable = placeable_area(layout)
    layout.update({
        "cell_area_um2": round(cell_area, 1),
        "synth_cell_area_um2": round(synth_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "placeable_um2": round(placeable, 1),
        "utilization": round(cell_area / placeable, 4),
        "target_utilization": UTILIZATION,
        "outline": outline,
        "halo": HALO,
        "aspect": ASPECT,
    })

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    core = layout["core"]
    # The layout stages go by file dates, so a file is rewritten only when
    # its content changes.
    outputs = {
        "floorplan.mk": f"export DIE_AREA = {' '.join(str(v) for v in layout['die'])}\n"
                        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n",
        "macros.tcl": macro_tcl(layout),
        "io.tcl": io_tcl(layout),
        "floorplan.json": json.dumps(layout, indent=2) + "\n",
    }
    for name, text in outputs.items():
        path = out / name
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)
    die = layout["die"]
    print(f"floorplan: cells {cell_area / 1e6:.3f} mm2 (scan {scan_area / 1e6:.3f}), "
          f"die {die[2]:.2f} x {die[3]:.2f} um ({outline}), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"placeable {placeable / 1e6:.3f} mm2, utilization {100 * cell_area / placeable:.2f}% "
          f"({'ceiling' if outline == 'frozen' else 'target'} {100 * UTILIZATION:.0f}%)")
    if outline == "frozen" and cell_area / placeable > UTILIZATION:
        print(f"floorplan: utilization is over the {100 * UTILIZATION:.0f}% ceiling of the frozen die", file=sys.stderr)


if __name__ == "__main__":
    main()
