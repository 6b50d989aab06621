#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r"^\s*\\\$_DFF\w*\s+\\?(\S+)\s")
ENTRY = re.compile(r"^\s*assign\s+(\w+)((?:\[\w+\])+)\s*=\s*(\w+)\s*;")
BLOCK = re.compile(r"^(g_\w+)_reg\[(\d+)\]((?:\.g_\w+\[\d+\])*)\.(\w+)(?:\[(\d+)\])?$")


def registers(path):
    with open(path) as netlist:
        return {found.group(1) for found in map(REGISTER.match, netlist) if found}


def fields(path):
    # each entry register of a generate block and the release array it stands for
    with open(path) as source:
        return {found.group(3): found.group(1) for found in map(ENTRY.match, source) if found}


def main():
    parser = argparse.ArgumentParser(description="Hints that pair the release unit's array registers with the entry registers of its generate blocks")
    parser.add_argument("source", help="current RTL file of the unit")
    parser.add_argument("release", help="netlist of the release unit, the golden")
    parser.add_argument("current", help="netlist of the current unit, the candidate")
    parser.add_argument("hints", help="hints file to write")
    args = parser.parse_args()

    arrays = fields(args.source)
    entries = []
    for name in sorted(registers(args.current)):
        found = BLOCK.match(name)
        if found and found.group(4) in arrays:
            inner = [int(index) for index in re.findall(r"\[(\d+)\]", found.group(3))]
            bit = int(found.group(5) or 0)
            entries.append((found.group(4), int(found.group(2)), inner, bit, name))
    if not entries:
        sys.exit("%s: no entry register of a generate block found" % args.current)

    # The release array is a memory addressed by its first index. Its other
    # indices are flattened into the word with entry 0 in the top bits, as
    # read_slang does.
    widths, depths = {}, {}
    for field, first, inner, bit, name in entries:
        widths[field] = max(widths.get(field, 0), bit + 1)
        depth = depths.setdefault(field, [0] * len(inner))
        for level, index in enumerate(inner):
            depth[level] = max(depth[level], index + 1)

    pairs = []
    for field, first, inner, bit, name in entries:
        offset = 0
        for level, index in enumerate(inner):
            offset = offset * depths[field][level] + depths[field][level] - 1 - index
        old = "%s_reg[%d][%d]" % (arrays[field], first, offset * widths[field] + bit)
        pairs.append((old, name))

    release = registers(args.release)
    found = [(old, new) for old, new in pairs if old in release]
    if not found:
        sys.exit("none of the %d entry registers has its release register in %s" % (len(pairs), args.release))

    with open(args.hints, "w") as hints:
        for index, (old, new) in enumerate(found):
            hints.write("word o%d = A:@q:%s\n" % (index, old))
            hints.write("word c%d = B:@q:%s\n" % (index, new))
            hints.write("map c%d = o%d\n" % (index, index))
    print("%s: %d of %d entry registers paired" % (args.hints, len(found), len(pairs)))


if __name__ == "__main__":
    main()
