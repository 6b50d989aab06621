#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

from netlist_diff import glob_match, read_lef_pins


# DEF
def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    """Components and connectivity of a routed DEF; names without DEF escapes."""

    def __init__(self, path):
        self.path = path
        self.components = {}         # name -> (master, x, y, orient)
        self.nets = {}               # name -> [(instance, pin)]
        self.pin_net = {}            # (instance, pin) -> net
        self.units = None
        section = None
        statement = []
        collecting = False
        try:
            handle = open(path)
        except OSError as error:
            raise SystemExit(f"{path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[0] == "-":
                    statement, collecting = words, True
                elif collecting:
                    statement += words
                else:
                    continue
                ended = statement[-1] == ";" or (section == "NETS" and "+" in statement)
                if ended:
                    cut = statement.index("+") if "+" in statement else len(statement)
                    self.take(section, statement[:cut] if section == "NETS" else statement)
                    collecting = False
        if self.units is None or not self.components:
            raise SystemExit(f"{path}: no UNITS or COMPONENTS read")

    def take(self, section, words):
        if section == "COMPONENTS":
            name, master = plain_name(words[1]), words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            else:
                x = y = None
                orient = None
            self.components[name] = (master, x, y, orient)
            return
        name = plain_name(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1], words[index + 2]
            if instance != "PIN":
                pins.append((plain_name(instance), pin))
                self.pin_net[(plain_name(instance), pin)] = name
            index += 4
        self.nets[name] = pins


# MAPPING
def centre(layout, masters, name):
    master, x, y, orient = layout.components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def output_pin(masters, master, wanted):
    outputs = [pin for pin, direction in masters[master]["pins"].items() if direction == "OUTPUT"]
    if wanted:
        if wanted not in outputs:
            raise SystemExit(f"{master} has no output {wanted}")
        return wanted
    if len(outputs) != 1:
        raise SystemExit(f"{master} has {len(outputs)} outputs: name the pin in the patch")
    return outputs[0]


def loads(layout, masters, net):
    count = 0
    for instance, pin in layout.nets.get(net, []):
        if masters[layout.components[instance][0]]["pins"].get(pin) == "INPUT":
            count += 1
    return count


def map_edits(patch, layout, masters, reach, spare_patterns):
    spares = {}
    for name, (master, x, y, _) in layout.components.items():
        if x is not None and any(glob_match(pattern, name) for pattern in spare_patterns):
            spares.setdefault(master, []).append(name)
    total = Counter({master: len(names) for master, names in spares.items()})
    used = set()
    mapped, errors = [], []
    for edit in patch["edits"]:
        reader, pin = edit["instance"], edit["pin"]
        where = f"{reader}/{pin}"
        if reader not in layout.components:
            errors.append(f"{where}: no instance {reader} in the layout")
            continue
        if edit.get("master") and layout.components[reader][0] != edit["master"]:
            errors.append(f"{where}: {reader} is {layout.components[reader][0]} in the layout, {edit['master']} in the patch")
            continue
        old_net = layout.pin_net.get((reader, pin))
        old = edit.get("old_driver", {})
        if old.get("instance"):
            if old_net is None or (old["instance"], old["pin"]) not in layout.nets[old_net]:
                errors.append(f"{where}: not on the net of {old['instance']}/{old['pin']} in the layout")
                continue
        wanted = edit["new_driver"]["master"]
        if wanted not in masters:
            errors.append(f"{where}: new driver type {wanted} is in no LEF")
            continue
        place = centre(layout, masters, reader)
        preferred = edit["new_driver"].get("instance")
        choice = None
        if preferred and preferred in layout.components and layout.components[preferred][0] == wanted:
            span = distance(place, centre(layout, masters, preferred))
            if span > reach:
                errors.append(f"{where}: {preferred} is {span:.1f} um away, beyond the reach of {reach} um")
                continue
            choice, kind = preferred, "named"
        else:
            free = []
            for name in spares.get(wanted, []):
                if name in used:
                    continue
                out = output_pin(masters, wanted, edit["new_driver"].get("pin"))
                net = layout.pin_net.get((name, out))
                if net is not None and loads(layout, masters, net) > 0:
                    continue
                free.append((distance(place, centre(layout, masters, name)), name))
            candidates = [(span, name) for span, name in free if span <= reach]
            if not candidates:
                beyond = f", the nearest free one {min(free)[0]:.1f} um away" if free else ""
                errors.append(f"{where}: no spare {wanted} within {reach} um{beyond}")
                continue
            span, choice = min(candidates)
            kind = "spare"
            used.add(choice)
        new_pin = output_pin(masters, wanted, edit["new_driver"].get("pin"))
        mapped.append({
            "instance": reader, "pin": pin, "old_net": old_net,
            "old_instance": old.get("instance", ""), "old_pin": old.get("pin", ""),
            "new_instance": choice, "new_pin": new_pin, "new_master": wanted,
            "new_net": layout.pin_net.get((choice, new_pin)), "kind": kind, "distance_um": round(span, 2),
        })
    left = Counter({master: len([name for name in names if name not in used]) for master, names in spares.items()})
    used_by_type = Counter(layout.components[name][0] for name in used)
    return mapped, errors, total, used_by_type, left


def tcl_list(mapped):
    lines = ["set metal_edits {"]
    for edit in mapped:
        fields = []
        for key in ("instance", "pin", "old_instance", "old_pin", "new_instance", "new_pin"):
            fields.append(f"{key} {{{def_name(edit[key])}}}")
        lines.append("    {" + " ".join(fields) + "}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Map the edits of a pin-move patch onto cells of a routed layout.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=50.0, help="largest distance in um from a pin to its new driver")
    parser.add_argument("--spare-pattern", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--tcl", required=True, help="edit list for the ECO stage")
    parser.add_argument("--record", required=True, help="JSON record of the edits and spares")
    args = parser.parse_args()
    spare_patterns = args.spare_pattern or ["spare_*"]

    try:
        patch = json.load(open(args.patch))
    except (OSError, ValueError) as error:
        raise SystemExit(f"{args.patch}: {error}")
    if not patch.get("edits"):
        raise SystemExit(f"{args.patch}: no edits")
    masters = read_lef_pins(args.lef)
    layout = Layout(args.def_path)
    mapped, errors, total, used, left = map_edits(patch, layout, masters, args.reach, spare_patterns)

    for edit in mapped:
        print(f"map: {edit['instance']}/{edit['pin']} from {edit['old_instance']}/{edit['old_pin']} to "
              f"{edit['new_instance']}/{edit['new_pin']} ({edit['new_master']}, {edit['kind']}, {edit['distance_um']} um)")
    for master in sorted(total):
        print(f"spares: {master} {total[master]} placed, {used[master]} used, {left[master]} left")
    if errors:
        for error in errors:
            print(f"map: FAIL {error}", file=sys.stderr)
        return 1

    with open(args.tcl, "w") as out:
        out.write(tcl_list(mapped))
    nets = sorted({edit["old_net"] for edit in mapped if edit["old_net"]} | {edit["new_net"] for edit in mapped if edit["new_net"]})
    record = {"patch": args.patch, "start": args.def_path, "reach_um": args.reach, "edits": mapped, "nets": nets,
              "spares": {master: {"placed": total[master], "used": used[master], "left": left[master]} for master in sorted(total)}}
    with open(args.record, "w") as out:
        json.dump(record, out, indent=1)
        out.write("\n")
    print(f"map: {len(mapped)} edits, {sum(used.values())} spares used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
