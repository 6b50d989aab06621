#!/usr/bin/env python3
"""Draw the placed cells of the routed DEF coloured by unit, without wires or grid."""
import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy

# UNITS
# Instance name prefixes, first match wins. Registers keep their hierarchy in
# the flat netlist; other cells take the unit of the nearest named cell.
UNITS = [
    ("lanes", ("u_core.u_lanes",), (230, 60, 50)),
    ("reciprocal unit", ("u_core.u_recip",), (250, 170, 30)),
    ("slice unit", ("u_core.u_slice",), (60, 150, 230)),
    ("sequencer", ("u_core.u_sequencer",), (150, 80, 200)),
    ("Gram expander", ("u_core.u_expander",), (40, 170, 90)),
    ("input and bank logic", ("u_gram_input", "u_mf_input", "u_stream_banks", "u_slot_pairing",
                              "u_core.g_queue", "u_core.u_factor_bank", "u_core"), (240, 120, 190)),
    ("register port", ("u_reg_port", "u_cdc", "u_core_reset_sync", "u_ctl_reset_sync"), (20, 200, 200)),
]
CLOCK = (120, 120, 120)
UNKNOWN = (200, 200, 200)
MACRO = (70, 70, 70)
BACKGROUND = (255, 255, 255)
SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap|tap|antenna)")
WIDE_NET = 64


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if any(name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "[") for prefix in prefixes):
            return index
    return None


def plain(name):
    return name.replace("\\", "")


# LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# DEF
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
    placed = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body):
        name, master, x, y, orient = match.groups()
        placed.append((plain(name), master, int(x) / scale, int(y) / scale, orient))
    if not placed:
        raise SystemExit("placement picture: no placed components in the DEF")
    return die, placed


# NETLIST
def read_netlist(path):
    """Cell adjacency through nets of modest fanout: {instance: set of instances}."""
    text = open(path).read()
    pins = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        instance = plain(match.group(2))
        for net in re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                pins[plain(net)].append(instance)
    neighbours = collections.defaultdict(set)
    for net, members in pins.items():
        if len(members) > WIDE_NET:
            continue
        for member in members:
            neighbours[member].update(members)
    if not pins:
        raise SystemExit("placement picture: no cells read from the netlist")
    return neighbours


def assign_units(names, neighbours):
    unit = {}
    frontier = collections.deque()
    for name in names:
        index = unit_of(name)
        if index is not None:
            unit[name] = index
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        for other in sorted(neighbours.get(name, ())):
            if other not in unit:
                unit[other] = unit[name]
                frontier.append(other)
    return unit


# PICTURE
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(die, placed, sizes, unit, width):
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.empty((height, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    counts = collections.Counter()

    def box(x0, y0, x1, y1, colour):
        c0, c1 = int((x0 - die[0]) * scale), max(int((x1 - die[0]) * scale), int((x0 - die[0]) * scale) + 1)
        r0, r1 = int((die[3] - y1) * scale), max(int((die[3] - y0) * scale), int((die[3] - y1) * scale) + 1)
        image[max(r0, 0):min(r1, height), max(c0, 0):min(c1, width)] = colour

    for name, master, x, y, orient in placed:
        if SKIPPED_MASTERS.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"placement picture: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("RM_"):
            box(x, y, x + w, y + h, MACRO)
            counts["macros"] += 1
            continue
        if name.startswith("clkbuf") or name.startswith("clkload") or "clock" in name:
            colour, label = CLOCK, "clock tree"
        elif name in unit:
            colour, label = UNITS[unit[name]][2], UNITS[unit[name]][0]
        else:
            colour, label = UNKNOWN, "not assigned"
        box(x, y, x + w, y + h, colour)
        counts[label] += 1
    edge = max(1, width // 700)
    image[:edge, :] = image[-edge:, :] = image[:, :edge] = image[:, -edge:] = (0, 0, 0)
    return image, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, placed = read_def(args.def_file)
    unit = assign_units([name for name, *_ in placed], read_netlist(args.netlist))
    image, counts = draw(die, placed, sizes, unit, args.width)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_png(args.out, image)
    for label, count in counts.most_common():
        print(f"{label:24s} {count:8d}")
    print(f"placement picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
