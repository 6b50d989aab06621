#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r"^\s*\\\$_DFF\w*\s+\\?(\S+)\s")
PAIRS = 2

# 1.0 array, its entries per pair, field of each entry (head first), width
ARRAYS = [
    ("walk_row_reg", 1, ["row"], 9),
    ("walk_step_reg", 1, ["order_step"], 6),
    ("walk_run_reg", 1, ["run"], 1),
    ("walk_queue_fill_reg", 1, ["fill"], 2),
    ("bq_term_reg[0]", 2, ["head_term", "tail_term"], 1),
    ("bq_bank_reg[0]", 2, ["head_bank", "tail_bank"], 3),
    ("bq_addr_reg[0]", 2, ["head_addr", "tail_addr"], 10),
    ("bq_half_reg[0]", 2, ["head_half", "tail_half"], 1),
    ("bq_k_reg[0]", 2, ["head_k", "tail_k"], 5),
]


def registers(path):
    with open(path) as netlist:
        return {found.group(1) for found in map(REGISTER.match, netlist) if found}


def bit(name, width, index):
    return name if width == 1 else "%s[%d]" % (name, index)


def main():
    parser = argparse.ArgumentParser(description="Hints that pair the 1.0 sequencer's array registers with their g_back registers")
    parser.add_argument("release", help="netlist of the 1.0 RTL, the golden")
    parser.add_argument("current", help="netlist of the current RTL, the candidate")
    parser.add_argument("hints", help="hints file to write")
    parser.add_argument("--prefix", default="u_core.u_sequencer.", help="instance path of the sequencer, empty at its own level")
    args = parser.parse_args()

    # read_slang flattens an unpacked array with entry 0 in the top bits
    pairs = []
    for array, entries, fields, width in ARRAYS:
        count = PAIRS * entries
        for pair in range(PAIRS):
            for entry, field in enumerate(fields):
                offset = (count - 1 - (pair * entries + entry)) * width
                for index in range(width):
                    old = "%s%s[%d]" % (args.prefix, array, offset + index)
                    new = "%sg_back_reg[%d].%s" % (args.prefix, pair, bit(field, width, index))
                    pairs.append((old, new))

    # A register that synthesis of a changed RTL dropped gets no hint.
    release, current = registers(args.release), registers(args.current)
    found = [(old, new) for old, new in pairs if old in release and new in current]
    if not found:
        sys.exit("none of the %d sequencer registers found in both netlists" % len(pairs))

    with open(args.hints, "w") as hints:
        for index, (old, new) in enumerate(found):
            hints.write("word o%d = A:@q:%s\n" % (index, old))
            hints.write("word c%d = B:@q:%s\n" % (index, new))
            hints.write("map c%d = o%d\n" % (index, index))
    print("%s: %d of %d sequencer registers paired" % (args.hints, len(found), len(pairs)))


if __name__ == "__main__":
    main()
