#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\.(\w+)\(([^()]*)\)\s*\);\s*$")


def fail(message):
    raise SystemExit(f"inline wrapper: {message}")


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def wrapper_cells(text, module):
    """Cells of the wrapper: (master, name, pin, net), each with one pin."""
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(output|wire)\b", statement):
            continue
        match = CELL.match(statement + ";")
        if not match:
            fail(f"{module} holds a statement that is not a one-pin cell: {statement[:80]}")
        master, name, pin, net = match.groups()
        cells.append((master, name.lstrip("\\"), pin, net.strip()))
    if not cells:
        fail(f"{module} holds no cells")
    return cells


def main(argv=None):
    parser = argparse.ArgumentParser(description="Inline a one-level wrapper of one-pin cells into the top module of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    text = open(args.netlist).read()
    modules = split_modules(text)
    if args.module not in modules:
        fail(f"no module {args.module} in {args.netlist}")
    tops = [name for name in modules if name != args.module]
    if len(tops) != 1:
        fail(f"{len(tops)} modules beside {args.module}, one is needed")
    top = modules[tops[0]]
    cells = wrapper_cells(modules[args.module], args.module)

    # INSTANCE AND ITS PORT BITS
    instances = list(re.finditer(r"^  " + args.module + r"\s+(\\\S+|\w+)\s*\(\s*\.(\w+)\(\{([^}]*)\}\)\s*\);\n", top, re.M))
    if len(instances) != 1:
        fail(f"{len(instances)} instances of {args.module} in {tops[0]}, one is needed")
    instance = instances[0]
    prefix = instance.group(1).lstrip("\\").rstrip() + "."
    port = instance.group(2)
    bits = [bit.strip() for bit in instance.group(3).split(",")]
    outer = {f"{port}[{index}]": net for index, net in enumerate(reversed(bits))}

    # CELLS UNDER THE INSTANCE'S NAME
    wires, lines = [], []
    for master, name, pin, net in cells:
        if net in outer:
            target = outer.pop(net)
        else:
            suffix = "high" if pin == "L_HI" else "low" if pin == "L_LO" else None
            if suffix is None or not name.endswith(".u_" + suffix):
                fail(f"cell {name} drives {net}, which is no port bit, and is no tie of a pair")
            target = f"\\{prefix}{name[:-len('.u_' + suffix)]}.{suffix} "
            wires.append(f"  wire {target};\n")
        lines.append(f"  {master} \\{prefix}{name}  (\n    .{pin}({target})\n  );\n")
    if outer:
        fail(f"port bits with no driver in {args.module}: {' '.join(sorted(outer))}")

    flat = top[:instance.start()] + "".join(lines) + top[instance.end():]
    declarations = list(re.finditer(r"^  wire .*;\n", flat, re.M))
    if not declarations:
        fail(f"{tops[0]} declares no wire")
    at = declarations[-1].end()
    flat = flat[:at] + "".join(wires) + flat[at:]
    head = text[:text.index("module")]
    with open(args.out, "w") as out:
        out.write(head + flat + "\n")
    print(f"inline wrapper: {len(cells)} cells of {args.module} under {prefix[:-1]}, {len(wires)} nets of their own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
