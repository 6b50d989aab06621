#!/usr/bin/env python3
"""Write the signal pins of a routed DEF as place_pin commands, so that another layout keeps them."""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"^\s*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$")
PLACED = re.compile(r"^\s*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;\s*$")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


class DefError(Exception):
    pass


def read_pins(path):
    """Signal pins of the DEF: name, layer, centre and size in microns."""
    units, pins, current, in_pins, ended = None, [], None, False, False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if units is None and UNITS.match(line):
                units = int(UNITS.match(line).group(1))
                continue
            if line.startswith("PINS "):
                in_pins = True
                continue
            if not in_pins:
                continue
            if line.startswith("END PINS"):
                ended = True
                break
            start = PIN_START.match(line)
            if start:
                special = "SPECIAL" in start.group(3) or "USE POWER" in start.group(3) or "USE GROUND" in start.group(3)
                current = None if special else {"name": start.group(1), "line": number}
                if current is not None:
                    pins.append(current)
                continue
            if current is None:
                continue
            layer = LAYER.match(line)
            if layer:
                if "layer" in current:
                    raise DefError(f"{path}:{number}: pin {current['name']} has more than one shape")
                current["layer"] = layer.group(1)
                current["box"] = [int(value) for value in layer.groups()[1:]]
                continue
            placed = PLACED.match(line)
            if placed:
                if placed.group(4) != "N":
                    raise DefError(f"{path}:{number}: pin {current['name']} has orientation {placed.group(4)}, only N is read")
                current["origin"] = (int(placed.group(2)), int(placed.group(3)))
                continue
            if line.strip() in {"+ PORT", ""} or line.strip().startswith("+ DIRECTION") or line.strip().startswith("+ USE"):
                continue
            raise DefError(f"{path}:{number}: unparsed line in pin {current['name']}: {line.strip()}")
    if units is None:
        raise DefError(f"{path}: no UNITS line")
    if not ended:
        raise DefError(f"{path}: no complete PINS section")
    for pin in pins:
        if "layer" not in pin or "origin" not in pin:
            raise DefError(f"{path}:{pin['line']}: pin {pin['name']} has no shape or no position")
        x0, y0, x1, y1 = pin["box"]
        ox, oy = pin["origin"]
        pin["centre"] = ((ox + (x0 + x1) / 2) / units, (oy + (y0 + y1) / 2) / units)
        pin["size"] = ((x1 - x0) / units, (y1 - y0) / units)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first comment")
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_path)
    except (OSError, DefError) as error:
        sys.exit(f"pin_placement: {error}")
    if not pins:
        sys.exit(f"pin_placement: {args.def_path}: no signal pins")
    with open(args.out, "w") as out:
        out.write(f"# Signal pins of {args.source}, written by scripts/pin_placement.py from its\n")
        out.write("# routed DEF. Each pin keeps its layer, centre and size, and is fixed there.\n")
        for pin in sorted(pins, key=lambda pin: pin["name"]):
            x, y = pin["centre"]
            width, height = pin["size"]
            out.write(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{width:.3f} {height:.3f}}}\n")
    print(f"pin_placement: {len(pins)} pins written to {args.out}")


if __name__ == "__main__":
    main()
