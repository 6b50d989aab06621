#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^(\s*module\s+(\w+).*?\(\s*\n)(.*?)(^\s*\);)", re.S | re.M)
INPUT = re.compile(r"^\s*input\s+logic\s*(\[[^]]*\])?\s*(\w+)\s*,?\s*(//.*)?$")
GATE = re.compile(r"^\s*cg_cell\b", re.M)


def header(path):
    found = HEADER.search(open(path).read())
    if not found:
        sys.exit("%s: no module header found" % path)
    return found


def inputs(text):
    return {found.group(2): found.group(0).strip().rstrip(",")
            for found in map(INPUT.match, text.splitlines()) if found}


def gated(args):
    # A unit whose clock gates grew in number gates its registers anew.
    for path in args.files:
        current = len(GATE.findall(open("%s/%s" % (args.current, path)).read()))
        try:
            release = len(GATE.findall(open("%s/%s" % (args.release, path)).read()))
        except OSError:
            release = 0
        if current > release:
            print("%s %s" % (header("%s/%s" % (args.current, path)).group(2), path))


def padded(args):
    release, current = header(args.release), header(args.current)
    if release.group(2) != current.group(2):
        sys.exit("%s and %s hold other modules" % (args.release, args.current))
    old, new = inputs(release.group(3)), inputs(current.group(3))
    missing = [new[name] for name in new if name not in old]

    # The release unit takes the new inputs and leaves them unread, so that
    # it fits the current design and the checker sees the same ports.
    text = open(args.release).read()
    ports = "".join("  %s,\n" % line for line in missing)
    start = release.start(3) + re.search(r"^\s*input\b", release.group(3), re.M).start()
    with open(args.out, "w") as out:
        out.write(text[:start] + ports + text[start:])
    print("%s: %s added" % (args.out, ", ".join(sorted(set(new) - set(old))) or "no input"))


def main():
    parser = argparse.ArgumentParser(description="Units whose registers are newly clock gated, and their release versions")
    commands = parser.add_subparsers(dest="command", required=True)
    query = commands.add_parser("gated", help="list the units with more clock gates than in the release")
    query.add_argument("--current", default=".", help="folder of the current RTL")
    query.add_argument("release", help="folder of the release RTL")
    query.add_argument("files", nargs="+", help="current RTL files, relative to the project")
    query.set_defaults(run=gated)
    pad = commands.add_parser("pad", help="copy a release unit with the inputs that the current unit added")
    pad.add_argument("release", help="release file of the unit")
    pad.add_argument("current", help="current file of the unit")
    pad.add_argument("out", help="file to write")
    pad.set_defaults(run=padded)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
