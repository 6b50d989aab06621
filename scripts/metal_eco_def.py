#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS")
POINT_WORDS = {"(", ")", "*", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "N", "S", "E", "W", "FN", "FS", "FE", "FW", ";"}


# DEF
def read_def(path):
    """Lines outside the sections, and each section as a list of statements
    (name, text) in file order."""
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"{path}: {error}")
    outside, sections = [], {}
    section = None
    statement = None
    with handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS and len(words) >= 2:
                    section = words[0]
                    sections[section] = []
                    outside.append(f"<{section}>")
                elif words and not line.startswith("#"):
                    outside.append(line.rstrip("\n"))
                continue
            if words[:2] == ["END", section]:
                if statement is not None:
                    raise SystemExit(f"{path}: unended statement in {section}: {statement[0]}")
                section = None
                continue
            if words and words[0] == "-" and statement is None:
                statement = [words[1], [line]]
            elif statement is not None:
                statement[1].append(line)
            elif words:
                raise SystemExit(f"{path}: unparsed line in {section}: {line.strip()[:80]}")
            if statement is not None and line.rstrip().endswith(";"):
                sections[section].append((statement[0], "".join(statement[1])))
                statement = None
    if section is not None:
        raise SystemExit(f"{path}: {section} has no END")
    if "COMPONENTS" not in sections or "NETS" not in sections:
        raise SystemExit(f"{path}: no COMPONENTS or NETS")
    return outside, sections


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_parts(text):
    """Pins and routing elements of a NETS statement."""
    words = text.split()
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((plain(words[index + 1]), words[index + 2]))
        index += 4
    elements = []
    current = None
    routing = False
    for word in words[index:]:
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and not routing:
            routing = True
            current = []
            continue
        if not routing:
            continue
        if word == "NEW":
            elements.append(current)
            current = []
            continue
        if word == "+" or word == ";":
            if current:
                elements.append(current)
            current, routing = None, False
            continue
        current.append(word)
    if routing and current:
        elements.append(current)
    return pins, [" ".join(element) for element in elements if element]


# LAYERS
def via_layers(lef_paths, outside_vias):
    """Layers of each via: LEF vias and the DEF's VIAS section."""
    layers = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise SystemExit(f"{path}: {error}")
        for via in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            layers[via.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", via.group(2), re.M)
    for name, text in outside_vias:
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        layers[name] = list(found.groups()) if found else re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text)
    return layers


def element_masks(element, vias):
    """Masks that one routing element draws on."""
    words = element.split()
    layer = words[0]
    masks = set()
    points = words.count("(") - (1 if "RECT" in words else 0)
    if "RECT" in words or points >= 2:
        masks.add(layer)
    for word in words[1:]:
        if word in POINT_WORDS or re.fullmatch(r"-?\d+", word):
            continue
        if word not in vias:
            raise SystemExit(f"unknown via {word} in: {element}")
        masks.update(vias[word])
    return masks


# SPLICE
def splice(start, routed, nets_path, out):
    names = [line.strip() for line in open(nets_path) if line.strip()]
    wanted = set(names)
    if not names:
        raise SystemExit(f"{nets_path}: no nets")
    _, routed_sections = read_def(routed)
    routed_nets = dict(routed_sections["NETS"])
    missing = [name for name in names if name not in routed_nets]
    if missing:
        raise SystemExit(f"{routed}: no net {missing[0]}")
    start_nets, start_vias = set(), set()
    section = None
    with open(start) as source:
        for line in source:
            if line.startswith(("NETS ", "VIAS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.lstrip().startswith("- "):
                (start_nets if section == "NETS" else start_vias).add(line.split()[1])
    added = [name for name in names if name not in start_nets]

    # Generated vias that the new wiring uses go into VIAS.
    used = set()
    for name in names:
        for element in net_parts(routed_nets[name])[1]:
            used.update(element.split())
    new_vias = [(name, text) for name, text in routed_sections.get("VIAS", []) if name in used and name not in start_vias]

    replaced = 0
    section = None
    skipping = False
    with open(start) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if section is None and words[:1] == ["NETS"] and len(words) == 3:
                target.write(f"NETS {int(words[1]) + len(added)} ;\n")
                section = "NETS"
                continue
            if section is None and words[:1] == ["VIAS"] and len(words) == 3 and new_vias:
                target.write(f"VIAS {int(words[1]) + len(new_vias)} ;\n")
                section = "VIAS"
                continue
            if section == "VIAS" and words == ["END", "VIAS"]:
                for _, text in new_vias:
                    target.write(text)
                section = None
            if section == "NETS":
                if words == ["END", "NETS"]:
                    for name in added:
                        target.write(routed_nets[name])
                    section = None
                elif words and words[0] == "-" and not skipping and words[1] in wanted:
                    target.write(routed_nets[words[1]])
                    replaced += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
                elif skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
            target.write(line)
    print(f"splice: {replaced} nets replaced, {len(added)} added, {len(new_vias)} vias added")
    if replaced + len(added) != len(names):
        raise SystemExit("splice: not every changed net was written")


# CHECK
def check(args):
    start_outside, start = read_def(args.start)
    end_outside, end = read_def(args.end)
    record = json.load(open(args.record))
    failures = []
    report = {}

    # Everything but NETS and the VIAS that the new wiring adds
    if start_outside != end_outside:
        failures.append("lines outside the sections differ (die, rows, tracks or units)")
    for section in sorted(set(start) | set(end)):
        if section in ("NETS", "VIAS", "COMPONENTS"):
            continue
        if start.get(section) != end.get(section):
            failures.append(f"{section} differs")
    start_vias, end_vias = dict(start.get("VIAS", [])), dict(end.get("VIAS", []))
    for name, text in start_vias.items():
        if end_vias.get(name) != text:
            failures.append(f"via {name} changed or removed")
    report["vias_added"] = sorted(set(end_vias) - set(start_vias))

    # Cells: names, masters, places, orientations, fillers too
    start_cells, end_cells = dict(start["COMPONENTS"]), dict(end["COMPONENTS"])
    changed_cells = sorted(name for name in set(start_cells) | set(end_cells)
                           if " ".join(start_cells.get(name, "").split()) != " ".join(end_cells.get(name, "").split()))
    masters = Counter(text.split()[2] for text in start_cells.values())
    fillers = sum(count for master, count in masters.items() if re.match(args.filler_pattern, master))
    report["cells"] = len(start_cells)
    report["fillers"] = fillers
    report["cells_changed"] = changed_cells
    if changed_cells:
        failures.append(f"{len(changed_cells)} cells added, removed, moved or resized, first {plain(changed_cells[0])}")
    if len(start["COMPONENTS"]) != len(start_cells):
        failures.append("a cell name twice in the start layout")

    # Nets whose pins or wiring changed
    vias = via_layers(args.lef, list(end_vias.items()))
    start_nets, end_nets = dict(start["NETS"]), dict(end["NETS"])
    changed_nets = sorted(name for name in set(start_nets) | set(end_nets) if start_nets.get(name) != end_nets.get(name))
    expected = set(record["nets"])
    found = {plain(name) for name in changed_nets}
    extra = sorted(name for name in found - expected if not name.startswith(args.created_prefix))
    untouched = sorted(expected - found)
    if extra:
        failures.append(f"{len(extra)} nets changed beyond the patch's, first {extra[0]}")
    if untouched:
        failures.append(f"{len(untouched)} nets of the patch unchanged, first {untouched[0]}")
    masks_changed = set()
    nets_report = {}
    for name in changed_nets:
        before_pins, before = net_parts(start_nets[name]) if name in start_nets else ([], [])
        after_pins, after = net_parts(end_nets[name]) if name in end_nets else ([], [])
        before_masks, after_masks = Counter(), Counter()
        for elements, counter in ((before, before_masks), (after, after_masks)):
            for element in elements:
                for mask in element_masks(element, vias):
                    counter[(mask, element)] += 1
        changed = sorted({mask for mask, _ in (before_masks - after_masks) + (after_masks - before_masks)})
        masks_changed.update(changed)
        nets_report[plain(name)] = {
            "pins_removed": [f"{instance}/{pin}" for instance, pin in sorted(set(before_pins) - set(after_pins))],
            "pins_added": [f"{instance}/{pin}" for instance, pin in sorted(set(after_pins) - set(before_pins))],
            "elements_before": len(before), "elements_after": len(after), "masks_changed": changed,
            "layers_before": sorted({mask for mask, _ in before_masks}), "layers_after": sorted({mask for mask, _ in after_masks}),
        }
    report["nets_changed"] = nets_report
    report["masks_changed"] = sorted(masks_changed)
    outside = sorted(masks_changed - set(args.allowed_masks)) if args.allowed_masks else []
    if outside:
        failures.append(f"masks changed outside {' '.join(args.allowed_masks)}: {' '.join(outside)}")

    # Each moved pin is on its new driver's net
    end_pin_net = {}
    for name, text in end_nets.items():
        for pin in net_parts(text)[0]:
            end_pin_net[pin] = name
    for edit in record["edits"]:
        reader = end_pin_net.get((edit["instance"], edit["pin"]))
        driver = end_pin_net.get((edit["new_instance"], edit["new_pin"]))
        if reader is None or reader != driver:
            failures.append(f"{edit['instance']}/{edit['pin']} is not on the net of {edit['new_instance']}/{edit['new_pin']}")

    # REPORT
    report["failures"] = failures
    print(f"check: {len(start_cells)} cells ({fillers} fillers), {len(changed_cells)} changed")
    print(f"check: {len(changed_nets)} nets changed of {len(start_nets)}, {len(expected)} in the patch")
    for name, entry in nets_report.items():
        print(f"check: net {name}: -{len(entry['pins_removed'])} +{len(entry['pins_added'])} pins, "
              f"{entry['elements_before']} -> {entry['elements_after']} wiring elements, masks {' '.join(entry['masks_changed']) or 'none'}")
    print(f"check: masks changed: {' '.join(report['masks_changed']) or 'none'}")
    if report["vias_added"]:
        print(f"check: vias added: {' '.join(report['vias_added'])}")
    if args.report:
        with open(args.report, "w") as out:
            json.dump(report, out, indent=1)
            out.write("\n")
    for failure in failures:
        print(f"check: FAIL {failure}", file=sys.stderr)
    if failures:
        return 1
    print("check: PASS")
    return 0


# SHORT
def short(path, nets_path, out):
    """A copy of a layout with a short: the nearest Metal2 segment of another
    net is added to the first routed net of the list, for a check of the
    window DRC to fail on."""
    _, sections = read_def(path)
    nets = dict(sections["NETS"])
    routed = [name for name in (line.strip() for line in open(nets_path)) if name in nets and net_parts(nets[name])[1]]
    if not routed:
        raise SystemExit(f"{path}: no routed net of {nets_path}")
    net = routed[0]
    point = re.search(r"\( (\d+) (\d+)", net_parts(nets[net])[1][0])
    x, y = int(point.group(1)), int(point.group(2))
    best = None
    for name, text in nets.items():
        if name == net:
            continue
        for element in net_parts(text)[1]:
            segment = re.fullmatch(r"Metal2 \( (\d+) (\d+) \) \( \* (\d+) \)", element)
            if segment:
                span = abs(int(segment.group(1)) - x) + abs(int(segment.group(2)) - y)
                if best is None or span < best[0]:
                    best = (span, name, element)
    if best is None:
        raise SystemExit(f"{path}: no Metal2 segment to copy")
    text = nets[net]
    text = text[:text.rindex(";")] + f"\n      NEW {best[2]} ;\n"
    with open(path) as source, open(out, "w") as target:
        skipping = False
        for line in source:
            words = line.split()
            if not skipping and words[:2] == ["-", net]:
                target.write(text)
                skipping = not line.rstrip().endswith(";")
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            target.write(line)
    print(f"short: {best[2]} of {best[1]} added to {net}")


def main():
    parser = argparse.ArgumentParser(description="Splice the rerouted nets of a metal-only ECO into the start DEF, and check the result against the start.")
    commands = parser.add_subparsers(dest="command", required=True)
    joiner = commands.add_parser("splice")
    joiner.add_argument("--start", required=True)
    joiner.add_argument("--routed", required=True, help="DEF of the scratch session")
    joiner.add_argument("--nets", required=True, help="changed nets, one a line, as the DEF names them")
    joiner.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--start", required=True)
    checker.add_argument("--end", required=True)
    checker.add_argument("--record", required=True, help="the mapper's record")
    checker.add_argument("--lef", nargs="+", required=True, help="LEFs with the via definitions")
    checker.add_argument("--allowed-masks", nargs="*", default=[])
    checker.add_argument("--filler-pattern", default=r"sg13g2_fill_")
    checker.add_argument("--created-prefix", default="metal_eco_net_")
    checker.add_argument("--report")
    shorter = commands.add_parser("short")
    shorter.add_argument("--def", dest="def_path", required=True)
    shorter.add_argument("--nets", required=True, help="changed nets, one a line")
    shorter.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "short":
        short(args.def_path, args.nets, args.out)
        return 0
    if args.command == "splice":
        splice(args.start, args.routed, args.nets, args.out)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
