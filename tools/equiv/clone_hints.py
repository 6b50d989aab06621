#!/usr/bin/env python3
import argparse
import re
import sys

CLONE = re.compile(r"^\s*\w+\s+\\?(\S+_clone\d+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="Hints that pair each cloned register of a layout netlist with its source")
    parser.add_argument("netlist", help="layout netlist, the candidate")
    parser.add_argument("hints", help="hints file to write")
    args = parser.parse_args()

    clones = []
    with open(args.netlist) as netlist:
        for line in netlist:
            found = CLONE.match(line)
            if found:
                clones.append(found.group(1))
    with open(args.hints, "w") as hints:
        for index, clone in enumerate(clones):
            source = re.sub(r"_clone\d+$", "", clone)
            hints.write("word c%d = B:@q:%s\n" % (index, clone))
            hints.write("word o%d = A:@q:%s\n" % (index, source))
            hints.write("map c%d = o%d\n" % (index, index))
    print("%s: %d cloned registers paired with their sources" % (args.hints, len(clones)))
    if not clones:
        sys.exit("no cloned register found in %s" % args.netlist)


if __name__ == "__main__":
    main()
