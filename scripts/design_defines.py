#!/usr/bin/env python3
import argparse
import json
import shlex
import sys

STYLES = {
    "plus": lambda name, value: f"+define+{name}={value}",
    "dash": lambda name, value: f"-D{name}={value}",
    "plain": lambda name, value: f"{name}={value}",
}


def defines(path, sections):
    """The design file's defines, RTL first, then the bench's."""
    with open(path) as handle:
        design = json.load(handle)
    found = {}
    for section in sections:
        table = design.get("defines") if section == "rtl" else design.get("bench", {}).get("defines")
        if not table:
            raise SystemExit(f"{path}: no {section} defines")
        for name, value in table.items():
            if not isinstance(value, str) or not value:
                raise SystemExit(f"{path}: define {name} has no value")
            if found.get(name, value) != value:
                raise SystemExit(f"{path}: define {name} differs between sections")
            found[name] = value
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print a design file's defines as quoted tool arguments.")
    parser.add_argument("design")
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--bench", action="store_true")
    parser.add_argument("--style", choices=sorted(STYLES), default="plus")
    args = parser.parse_args(argv)
    sections = [name for name, wanted in (("rtl", args.rtl), ("bench", args.bench)) if wanted]
    if not sections:
        parser.error("name --rtl, --bench or both")
    words = [STYLES[args.style](name, value) for name, value in defines(args.design, sections).items()]
    # plain words go into an environment variable, the others onto a command line
    quote = (lambda word: word) if args.style == "plain" else shlex.quote
    print(" ".join(quote(word) for word in words))


if __name__ == "__main__":
    sys.exit(main())
