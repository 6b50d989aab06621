#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
CLONE = re.compile(r"_clone\d+$")


def net(text):
    """A net as it must be written again: an escaped name keeps its closing blank."""
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat layout netlist with every cloned register merged into its source")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--inverter", default="sg13g2_inv_1 A Y", help="cell, input pin and output pin")
    args = parser.parse_args()
    inverter, inverter_in, inverter_out = args.inverter.split()

    with open(args.netlist) as source:
        statements = re.split(r"(?<=;)\n", source.read())
    outputs = {}
    for statement in statements:
        found = INSTANCE.match(statement)
        if found:
            outputs[found.group(2).strip().lstrip("\\")] = dict(CONNECTION.findall(found.group(3)))

    kept = []
    merged = 0
    for statement in statements:
        found = INSTANCE.match(statement)
        name = found.group(2).strip().lstrip("\\") if found else ""
        if not CLONE.search(name):
            kept.append(statement)
            continue
        copy_pins = outputs[name]
        source_name = CLONE.sub("", name)
        source_q = outputs.get(source_name, {}).get("Q", "").strip()
        if not source_q:
            sys.exit("%s: its source %s has no Q net" % (name, source_name))
        if copy_pins.get("Q", "").strip():
            kept.append(" assign %s= %s;" % (net(copy_pins["Q"]), net(source_q)))
        if copy_pins.get("Q_N", "").strip():
            kept.append(" %s \\%s_merged  (.%s(%s), .%s(%s));" % (
                inverter, name, inverter_in, net(source_q), inverter_out, net(copy_pins["Q_N"])))
        merged += 1

    with open(args.output, "w") as target:
        target.write("\n".join(kept))
    print("%s: %d cloned registers merged into their sources" % (args.output, merged))


if __name__ == "__main__":
    main()
