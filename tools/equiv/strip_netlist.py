#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_CELL = re.compile(r"\s*sg13g2_(fill|decap|antennanp)\w*\s")


def strip_header(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    entries = [entry.strip() for entry in header.group(1).split(",")]
    kept = [entry for entry in entries if entry not in ports]
    missing = set(ports) - set(entries)
    if missing:
        sys.exit("ports not in the module header: %s" % " ".join(sorted(missing)))
    new_list = ",\n    ".join(kept)
    return text[:header.start(1)] + new_list + text[header.end(1):], header.start(1) + len(new_list)


def strip_body(text, ports):
    # A removed output stays as a wire, so that the cells and assigns that
    # drive it need no edit.
    names = "|".join(re.escape(port) for port in ports)
    declaration = re.compile(r"(\s*)output(\s+(\[[^\]]*\]\s*)?(%s)\s*;)" % names)
    kept = []
    cells = 0
    in_cell = False
    for line in text.split("\n"):
        if in_cell:
            in_cell = not line.rstrip().endswith(";")
            continue
        if PHYSICAL_CELL.match(line):
            cells += 1
            in_cell = not line.rstrip().endswith(";")
            continue
        if ports:
            line = declaration.sub(r"\1wire\2", line)
        kept.append(line)
    return "\n".join(kept), cells


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports and without cells that hold no logic")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text, body_start = strip_header(text, args.ports)
    body, cells = strip_body(text[body_start:], args.ports)
    with open(args.output, "w") as target:
        target.write(text[:body_start] + body)
    print("%s: ports %s removed, %d cells without logic removed"
          % (args.output, " ".join(args.ports) or "none", cells))


if __name__ == "__main__":
    main()
