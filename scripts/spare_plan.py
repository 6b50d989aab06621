#!/usr/bin/env python3
"""Plan the spare cell clusters and the ID tie places on the rows of a placed layout."""

import argparse
import math
import sys
from collections import Counter
from pathlib import Path

import numpy

PITCH_UM = 250.0        # grid of spare clusters
REACH_UM = 300.0        # Manhattan distance from any placed cell to a cluster centre
SEGMENT_UM = 40.0       # longest run of one cluster in one row
MIN_CELLS = 50          # cells in a grid square that earn it a cluster
TIE_FANOUT = 8          # the library's fanout limit

# Cells of release 1.3's functional change, by type (85 gates and 4 flops).
CHANGE_1_3 = {
    "sg13g2_a21o_1": 1, "sg13g2_a221oi_1": 3, "sg13g2_a22oi_1": 9, "sg13g2_and2_1": 6,
    "sg13g2_and3_1": 1, "sg13g2_and4_1": 1, "sg13g2_buf_1": 6, "sg13g2_buf_2": 6,
    "sg13g2_dfrbpq_1": 4, "sg13g2_inv_1": 15, "sg13g2_nand2_1": 10, "sg13g2_nand3_1": 1,
    "sg13g2_nand3b_1": 1, "sg13g2_nand4_1": 4, "sg13g2_nor2_1": 6, "sg13g2_nor2b_1": 5,
    "sg13g2_nor3_1": 3, "sg13g2_nor4_1": 2, "sg13g2_o21ai_1": 1, "sg13g2_or2_1": 2,
    "sg13g2_or3_1": 2,
}

# Every grid cluster holds this mix.
GRID_KIT = {
    "sg13g2_inv_1": 2, "sg13g2_inv_2": 1, "sg13g2_inv_4": 1,
    "sg13g2_buf_1": 1, "sg13g2_buf_2": 1, "sg13g2_buf_4": 1,
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_nand3_1": 1, "sg13g2_nor3_1": 1,
    "sg13g2_nand2b_1": 1, "sg13g2_nor2b_1": 1, "sg13g2_and2_1": 1, "sg13g2_or2_1": 1,
    "sg13g2_a21oi_1": 1, "sg13g2_a22oi_1": 1, "sg13g2_a221oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
    "sg13g2_dfrbpq_1": 1, "sg13g2_sdfrbpq_1": 1,
    "sg13g2_tiehi": 1, "sg13g2_tielo": 1,
}

# The register port and the crossings get two clusters each, and each
# cluster half of release 1.3's change, so that either unit alone holds a
# whole change of that size.
LOCAL_KIT = {master: math.ceil(count / 2) for master, count in CHANGE_1_3.items()}
for master, count in {"sg13g2_inv_2": 1, "sg13g2_inv_4": 1, "sg13g2_buf_4": 1, "sg13g2_nand2b_1": 1,
                      "sg13g2_a21oi_1": 1, "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
                      "sg13g2_sdfrbpq_1": 1, "sg13g2_tiehi": 1, "sg13g2_tielo": 1}.items():
    LOCAL_KIT[master] = LOCAL_KIT.get(master, 0) + count

UNITS = ["reg_port", "cdc"]


class Layout:
    """Rows, obstacles, placed cells and ID pairs as the hook wrote them (database units)."""

    def __init__(self, path):
        self.dbu = 1000
        self.rows = []          # (x0, y0, x1, y1, site, orient)
        self.obstacles = []     # (x0, y0, x1, y1)
        self.cells = []         # (x, y) centres of placed standard cells
        self.units = {unit: [] for unit in UNITS}
        self.masters = {}       # name: (width, inputs)
        self.id_cells = {}      # bit: {"high"/"low": (name, master, width)}
        self.readers = {}       # bit: [(x, y)]
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            try:
                self.read(words)
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: {error}: {line}") from error

    def read(self, words):
        kind, values = words[0], words[1:]
        if kind == "dbu":
            self.dbu = int(values[0])
        elif kind == "row":
            self.rows.append((*map(int, values[:5]), values[5]))
        elif kind == "obstacle":
            self.obstacles.append(tuple(map(int, values[:4])))
        elif kind == "cell":
            self.cells.append((int(values[0]), int(values[1])))
        elif kind == "unit":
            self.units[values[0]].append((int(values[1]), int(values[2])))
        elif kind == "master":
            self.masters[values[0]] = (int(values[1]), int(values[2]))
        elif kind == "id":
            bit, side, name, master, width = int(values[0]), values[1], values[2], values[3], int(values[4])
            if side not in ("high", "low"):
                raise ValueError(f"side {side}")
            self.id_cells.setdefault(bit, {})[side] = (name, master, width)
        elif kind == "reader":
            self.readers.setdefault(int(values[0]), []).append((int(values[1]), int(values[2])))
        else:
            raise ValueError(f"unknown record {kind}")


class Rows:
    """Free sites of the rows, taken one run at a time."""

    def __init__(self, layout):
        self.rows = sorted(layout.rows, key=lambda row: (row[1], row[0]))
        self.used = {index: [] for index in range(len(self.rows))}
        for index, (x0, y0, x1, y1, site, orient) in enumerate(self.rows):
            for ox0, oy0, ox1, oy1 in layout.obstacles:
                if oy0 < y1 and y0 < oy1 and ox0 < x1 and x0 < ox1:
                    self.used[index].append((ox0, ox1))
        self.centres = numpy.array([(row[1] + row[3]) / 2 for row in self.rows]) if self.rows else numpy.zeros(0)

    def free_spans(self, index):
        x0, _, x1, _, site, _ = self.rows[index]
        spans, start = [], x0
        for left, right in sorted(self.used[index]):
            if left > start:
                spans.append((start, left))
            start = max(start, right)
        if start < x1:
            spans.append((start, x1))
        return spans

    def take(self, width, x, y, limit):
        """The free run of width nearest (x, y), within limit in y; (row index, left x) or None."""
        order = numpy.argsort(numpy.abs(self.centres - y))
        best = None
        for index in order:
            index = int(index)
            dy = abs(self.centres[index] - y)
            if dy > limit or (best and dy >= best[0]):
                break
            x0, _, _, _, site, _ = self.rows[index]
            for left, right in self.free_spans(index):
                low = x0 + math.ceil((left - x0) / site) * site
                high = x0 + math.floor((right - width - x0) / site) * site
                if high < low:
                    continue
                wanted = x - width / 2
                at = x0 + round((min(max(wanted, low), high) - x0) / site) * site
                at = min(max(at, low), high)
                cost = dy + abs(at + width / 2 - x)
                if best is None or cost < best[0]:
                    best = (cost, index, at)
        if best is None:
            return None
        _, index, at = best
        self.used[index].append((at, at + width))
        return index, at


def kit_cells(kit, masters, cluster):
    """Spare cells of one cluster, then the tie cells that feed their inputs."""
    cells = []
    for master in sorted(kit):
        for number in range(kit[master]):
            cells.append((f"spare_{cluster}_{master.removeprefix('sg13g2_')}_{number}", master, "spare"))
    inputs = sum(masters[master][1] * count for master, count in kit.items())
    for number in range(math.ceil(inputs / TIE_FANOUT)):
        cells.append((f"spare_{cluster}_tie_{number}", "sg13g2_tielo", "tie"))
    return cells


def place_run(rows, cells, masters, x, y, limit, segment):
    """Places of cells laid in runs of at most segment, nearest (x, y) first."""
    placed, pending = [], list(cells)
    while pending:
        run, width = [], 0
        while pending and (not run or width + masters[pending[0][1]][0] <= segment):
            run.append(pending.pop(0))
            width += masters[run[-1][1]][0]
        found = rows.take(width, x, y, limit)
        if found is None:
            raise RuntimeError(f"no free run of {width} units within {limit} of ({x}, {y}) for {run[0][0]}")
        index, at = found
        row = rows.rows[index]
        for name, master, role in run:
            placed.append((name, master, role, at, row[1], row[5]))
            at += masters[master][0]
    return placed


def split_unit(points):
    """One or two centres for a unit, split at the median of its longer spread."""
    if len(points) < 2:
        return [tuple(numpy.mean(points, axis=0))] if points else []
    array = numpy.array(points, dtype=float)
    axis = int(numpy.argmax(array.max(axis=0) - array.min(axis=0)))
    order = numpy.argsort(array[:, axis])
    halves = [array[order[: len(order) // 2]], array[order[len(order) // 2:]]]
    return [tuple(half.mean(axis=0)) for half in halves]


def cluster_centre(placed, masters):
    xs = [at + masters[master][0] / 2 for _, master, _, at, _, _ in placed]
    ys = [y for *_, y, _ in placed]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def plan(layout):
    if not layout.rows:
        raise RuntimeError("no rows")
    rows = Rows(layout)
    masters = layout.masters
    missing = sorted((set(GRID_KIT) | set(LOCAL_KIT) | {"sg13g2_tielo"}) - set(masters))
    if missing:
        raise RuntimeError(f"masters not in the layout's libraries: {missing}")
    reach = REACH_UM * layout.dbu
    lines, clusters = [], {}

    # ID TIES
    for bit in sorted(layout.id_cells):
        pair = layout.id_cells[bit]
        if set(pair) != {"high", "low"}:
            raise RuntimeError(f"ID bit {bit} has {sorted(pair)} tie only")
        readers = layout.readers.get(bit)
        if not readers:
            raise RuntimeError(f"ID bit {bit} has no reader")
        x, y = numpy.mean(readers, axis=0)
        width = {side: masters.get(cell[1], (cell[2], 0))[0] for side, cell in pair.items()}
        found = rows.take(width["high"] + width["low"], x, y, 20 * layout.dbu)
        if found is None:
            raise RuntimeError(f"no free sites beside the reader of ID bit {bit}")
        index, at = found
        row = rows.rows[index]
        lines.append(f"move {pair['high'][0]} {at} {row[1]} {row[5]} {bit}")
        lines.append(f"move {pair['low'][0]} {at + width['high']} {row[1]} {row[5]} {bit}")

    # CLUSTERS BY THE REGISTER PORT AND THE CROSSINGS
    targets = []
    for unit in UNITS:
        for number, (x, y) in enumerate(split_unit(layout.units[unit])):
            targets.append((f"{unit.replace('_', '')}{number}", LOCAL_KIT, x, y))

    # GRID CLUSTERS
    # Cells that global placement left on a macro or blockage are legalized
    # out of it later, and do not count.
    cells = numpy.array(layout.cells, dtype=float) if layout.cells else numpy.zeros((0, 2))
    for x0, y0, x1, y1 in layout.obstacles:
        cells = cells[~((cells[:, 0] > x0) & (cells[:, 0] < x1) & (cells[:, 1] > y0) & (cells[:, 1] < y1))]
    xs0 = min(row[0] for row in layout.rows)
    ys0 = min(row[1] for row in layout.rows)
    pitch = PITCH_UM * layout.dbu
    squares = Counter((int((x - xs0) // pitch), int((y - ys0) // pitch)) for x, y in cells)
    for (column, line), count in sorted(squares.items()):
        if count < MIN_CELLS:
            continue
        inside = cells[((cells[:, 0] - xs0) // pitch == column) & ((cells[:, 1] - ys0) // pitch == line)]
        x, y = xs0 + (column + 0.5) * pitch, ys0 + (line + 0.5) * pitch
        # A centre that falls on a macro moves to the cells of its square.
        if numpy.abs(inside - (x, y)).sum(axis=1).min() > pitch / 4:
            x, y = inside.mean(axis=0)
        targets.append((f"g{column:02d}_{line:02d}", GRID_KIT, x, y))

    def lay(name, kit, x, y):
        placed = place_run(rows, kit_cells(kit, masters, name), masters, x, y, pitch / 2, SEGMENT_UM * layout.dbu)
        clusters[name] = (cluster_centre(placed, masters), placed)

    for name, kit, x, y in targets:
        lay(name, kit, x, y)

    # COVER
    # A cell beyond reach of every centre gets a cluster of its own.
    extra = 0
    while len(cells):
        centres = numpy.array([centre for centre, _ in clusters.values()])
        distance = numpy.min(numpy.abs(cells[:, None, :] - centres[None, :, :]).sum(axis=2), axis=1)
        far = numpy.flatnonzero(distance > reach * 0.9)
        if not len(far):
            break
        x, y = cells[far[0]]
        lay(f"x{extra:02d}", GRID_KIT, x, y)
        extra += 1
        if extra > 50:
            raise RuntimeError("more than 50 extra clusters needed to cover the cells")

    for name, ((x, y), placed) in clusters.items():
        lines.append(f"cluster {name} {round(x)} {round(y)}")
        for cell, master, role, at, y0, orient in placed:
            lines.append(f"cell {cell} {master} {at} {y0} {orient} {name} {role}")
    return lines, clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout records written by flow/spare_cells.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        layout = Layout(args.layout)
        lines, clusters = plan(layout)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"spare plan: {error}", file=sys.stderr)
        sys.exit(1)
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = Counter(master for _, placed in clusters.values() for _, master, *_ in placed)
    print(f"spare plan: {sum(counts.values())} cells in {len(clusters)} clusters, "
          f"{sum(1 for line in lines if line.startswith('move'))} ID ties placed")


if __name__ == "__main__":
    main()
