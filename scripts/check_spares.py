#!/usr/bin/env python3
"""Hold a stage DEF to the spare cells and ID tie pairs that the place stage laid down."""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import ORIENT, Def, Library, ScanTrace  # noqa: E402

STAGES = ["floorplan", "place", "cts", "route", "final"]
REACH_UM = 300.0          # Manhattan, from any placed cell to a cluster centre
ID_REACH_UM = 30.0        # Manhattan, from each ID tie to each reader of its bit
TIE_FANOUT = 8
TOLERANCE = 0.001
ID_PIN = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
NOT_PLACED_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna)")
ID_CELL = re.compile(r"u_reg_port\.u_id[./]g_bit\[(\d+)\]\.u_(high|low)$")


class Manifest:
    """Spare cells, clusters and ID tie places as the place stage built them."""

    def __init__(self, path):
        self.dbu = 1000
        self.clusters = {}   # name: (x, y) in um
        self.spares = {}     # name: (cluster, role, master, x, y, orient)
        self.ids = {}        # name: (bit, master, x, y, orient)
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            try:
                if not words:
                    continue
                if words[0] == "dbu":
                    self.dbu = int(words[1])
                elif words[0] == "cluster":
                    self.clusters[words[1]] = (self.um(words[2]), self.um(words[3]))
                elif words[0] == "spare":
                    cluster, role, name, master, x, y, orient = words[1:8]
                    self.spares[name] = (cluster, role, master, self.um(x), self.um(y), orient)
                elif words[0] == "id":
                    bit, name, master, x, y, orient = words[1:7]
                    self.ids[name] = (int(bit), master, self.um(x), self.um(y), orient)
                else:
                    raise ValueError(f"unknown record {words[0]}")
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: {error}: {line}") from error
        if not self.spares or not self.clusters:
            raise ValueError(f"{path}: no spare cells or clusters")

    def um(self, value):
        return int(value) / self.dbu


def read_chain_report(path):
    """{chain: (flops, first, last)} from the report that the stitch step writes."""
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) != 4 or not words[0].isdigit():
            raise ValueError(f"{path}: unparsed line: {line}")
        chains[int(words[0])] = (int(words[1]), words[2].replace("\\", ""), words[3].replace("\\", ""))
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


class Checker:
    def __init__(self, design, library, stage, id_bits):
        self.design = design
        self.library = library
        self.stage = stage
        self.id_bits = id_bits
        self.trace = ScanTrace(design, library)
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)

    def centre(self, name):
        master, x, y, orient = self.design.components[name]
        width, height = self.library.sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def same_place(self, name, master, x, y, orient):
        found = self.design.components.get(name)
        if found is None:
            return f"{name} is missing"
        if found[0] != master:
            return f"{name} is {found[0]}, built as {master}"
        if found[1] is None:
            return f"{name} is not placed"
        if abs(found[1] - x) > TOLERANCE or abs(found[2] - y) > TOLERANCE or ORIENT.get(found[3]) != orient:
            return f"{name} is at ({found[1]:.3f}, {found[2]:.3f}) {ORIENT.get(found[3])}, placed at ({x:.3f}, {y:.3f}) {orient}"
        return None

    # ID PAIRS
    def id_pairs(self):
        """{bit: {master: name}} of the tie cells under u_reg_port.u_id, flat or linked from the wrapper."""
        pairs = {}
        for name, (master, *_) in self.design.components.items():
            found = ID_CELL.match(name)
            if found:
                pairs.setdefault(int(found.group(1)), {}).setdefault(master, []).append(name)
        return pairs

    def check_ids(self, manifest):
        pairs = self.id_pairs()
        extra = sorted(set(pairs) - set(range(self.id_bits)))
        self.expect(not extra, f"id: tie cells for bits {extra} beyond the {self.id_bits} ID bits")
        for bit in range(self.id_bits):
            found = pairs.get(bit, {})
            pair = {}
            for master in ID_PIN:
                names = found.get(master, [])
                self.expect(len(names) == 1, f"id: bit {bit} has {len(names)} {master} cells {names[:3]}, not one")
                if len(names) == 1:
                    pair[master] = names[0]
            others = sorted(set(found) - set(ID_PIN))
            self.expect(not others, f"id: bit {bit} has cells of {others}")
            if len(pair) != 2:
                continue

            # The used tie drives the bit's net into the read logic; the other drives nothing.
            nets = {master: self.trace.connections.get(name, {}).get(ID_PIN[master]) for master, name in pair.items()}
            loads = {master: [(inst, pin) for inst, pin in self.trace.loads.get(net, [])
                              if not NOT_PLACED_LOGIC.match(self.trace.masters.get(inst, ""))] if net else []
                     for master, net in nets.items()}
            used = [master for master in ID_PIN if loads[master]]
            self.expect(len(used) == 1, f"id: bit {bit} has {len(used)} tie cells with loads, not one")
            if len(used) != 1:
                continue
            net, readers = nets[used[0]], loads[used[0]]
            named = f"u_reg_port.u_id.id[{bit}]"
            self.expect(named not in self.design.nets or named == net, f"id: {named} is not the net of bit {bit}'s tie ({net})")
            self.expect(self.trace.driver.get(net) == (pair[used[0]], ID_PIN[used[0]]),
                        f"id: {net} is driven by {self.trace.driver.get(net)}, not by {pair[used[0]]}")
            self.expect(all(not self.trace.masters.get(inst, "").startswith(("sg13g2_buf", "sg13g2_tie")) for inst, _ in readers),
                        f"id: {net} is read by {readers[:3]}, not by the read logic")
            if manifest is None:
                continue
            for master, name in pair.items():
                built = manifest.ids.get(name)
                self.expect(built is not None and built[0] == bit, f"id: {name} is not in the manifest as bit {bit}")
                if built is None:
                    continue
                moved = self.same_place(name, master, *built[2:])
                self.expect(moved is None, f"id: {moved}")
                x, y = self.centre(name)
                for inst, _ in readers:
                    rx, ry = self.centre(inst)
                    distance = abs(rx - x) + abs(ry - y)
                    self.expect(distance <= ID_REACH_UM, f"id: {name} is {distance:.1f} um from its reader {inst}, "
                                                         f"more than {ID_REACH_UM:.0f}")
        if manifest is not None:
            self.expect(len(manifest.ids) == 2 * self.id_bits,
                        f"id: the manifest has {len(manifest.ids)} ID ties, expected {2 * self.id_bits}")

    # SPARES
    def check_spares(self, manifest):
        present = {name for name in self.design.components if name.startswith("spare_")}
        if manifest is None:
            self.expect(not present, f"spares: {len(present)} spare cells before the place stage, such as {sorted(present)[:3]}")
            return
        for name, (cluster, role, master, x, y, orient) in manifest.spares.items():
            moved = self.same_place(name, master, x, y, orient)
            self.expect(moved is None, f"spares: {moved}")
            if moved and name not in self.design.components:
                continue
            connections = self.trace.connections.get(name, {})
            for pin in self.library.inputs(master):
                net = connections.get(pin)
                driver = self.trace.driver.get(net, (None, None))[0] if net else None
                tie = driver and manifest.spares.get(driver)
                self.expect(tie is not None and tie[0] == cluster and tie[1] == "tie",
                            f"spares: {name}/{pin} is on {net}, not tied by a tie of cluster {cluster}")
            for pin in self.library.outputs(master):
                net = connections.get(pin)
                loads = self.trace.loads.get(net, []) if net else []
                if role == "tie":
                    self.expect(len(loads) <= TIE_FANOUT, f"spares: {name} drives {len(loads)} pins, over {TIE_FANOUT}")
                    self.expect(all(manifest.spares.get(inst, ("",))[0] == cluster for inst, _ in loads),
                                f"spares: {name} drives cells outside cluster {cluster}")
                else:
                    self.expect(not loads, f"spares: {name}/{pin} drives {loads[:3]}, not open")
        extra = sorted(present - set(manifest.spares))
        self.expect(not extra, f"spares: {len(extra)} spare cells that the place stage did not build, such as {extra[:3]}")

    # CHAINS
    def check_chains(self, manifest, report):
        spare_names = set(manifest.spares) if manifest else set()
        spare_names |= {name for name in self.design.components if name.startswith("spare_")}
        for chain, (count, first, last) in sorted(report.items()):
            found = self.trace.follow(chain)
            self.expect(found.end == f"scan_out[{chain}]" and len(found.flops) == count,
                        f"chains: chain {chain} reaches {found.end or found.problem} through {len(found.flops)} flops, "
                        f"the stitch step made {count}")
            inside = sorted(spare_names & set(found.flops))
            self.expect(not inside, f"chains: chain {chain} holds spare flops {inside[:3]}")
            self.expect(first not in spare_names and last not in spare_names,
                        f"chains: chain {chain} begins or ends on a spare in the stitch report")

    # REACH
    def check_reach(self, manifest):
        cells = [self.centre(name) for name, (master, x, *_) in self.design.components.items()
                 if x is not None and master in self.library.sizes and not name.startswith("spare_")
                 and master.startswith("sg13g2_") and not NOT_PLACED_LOGIC.match(master)]
        self.expect(len(cells) > 0, "reach: no placed standard cells")
        if not cells:
            return 0.0
        centres = numpy.array(list(manifest.clusters.values()))
        points = numpy.array(cells)
        worst = 0.0
        for start in range(0, len(points), 20000):
            part = points[start:start + 20000]
            distance = numpy.abs(part[:, None, :] - centres[None, :, :]).sum(axis=2).min(axis=1)
            worst = max(worst, float(distance.max()))
        self.expect(worst <= REACH_UM, f"reach: a placed cell lies {worst:.1f} um from the nearest spare cluster, "
                                       f"more than {REACH_UM:.0f}")
        return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--stage", choices=STAGES, required=True)
    parser.add_argument("--manifest", help="manifest written by flow/spare_cells.tcl (from the place stage on)")
    parser.add_argument("--chains", help="scan chain report of the stitch step (from the place stage on)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--id-bits", type=int, default=32)
    args = parser.parse_args()

    placed = args.stage != "floorplan"
    try:
        if placed and not (args.manifest and args.chains):
            raise ValueError(f"the {args.stage} stage needs --manifest and --chains")
        library = Library(args.lef)
        design = Def(args.def_path)
        if not design.components:
            raise ValueError(f"{args.def_path}: no components")
        manifest = Manifest(args.manifest) if placed else None
        report = read_chain_report(args.chains) if placed else None
    except (OSError, ValueError) as error:
        print(f"FAIL spare check cannot run: {error}")
        sys.exit(1)

    checker = Checker(design, library, args.stage, args.id_bits)
    checker.check_ids(manifest)
    checker.check_spares(manifest)
    worst = None
    if placed:
        checker.check_chains(manifest, report)
        worst = checker.check_reach(manifest)

    for failure in checker.failures[:50]:
        print(f"FAIL {failure}")
    if len(checker.failures) > 50:
        print(f"FAIL and {len(checker.failures) - 50} more")
    summary = f"spare check ({args.stage}): {args.id_bits} ID pairs"
    if manifest:
        area = sum(numpy.prod(library.sizes.get(master, (0, 0))) for _, _, master, *_ in manifest.spares.values())
        summary += (f", {len(manifest.spares)} spare cells ({area:.1f} um2) in {len(manifest.clusters)} clusters, "
                    f"farthest cell {worst:.1f} um from a cluster")
    print(f"{summary}; {checker.passes} passed, {len(checker.failures)} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
