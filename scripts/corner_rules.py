#!/usr/bin/env python3
"""Spread the flow's nominal extraction rules to a corner by the kit's own corner rules."""

import argparse
import sys
from pathlib import Path


def table_rows(lines):
    """Numeric rows by line index, with whether their table is a resistance one.

    A capacitance row holds distance, coupling, fringe and resistance; a
    RESOVER row holds two distances, a zero and the resistance.
    """
    rows = {}
    resistance_table = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            resistance_table = len(words) > 2 and words[2] == "RESOVER"
        if len(words) != 4:
            continue
        try:
            rows[index] = (resistance_table, [float(word) for word in words])
        except ValueError:
            continue
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nominal", required=True, help="the flow's rules")
    parser.add_argument("--kit-nominal", required=True, help="the kit's nominal rules of the corner set")
    parser.add_argument("--kit-corner", required=True, help="the kit's rules of the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nominal = Path(args.nominal).read_text().splitlines()
    kit_nominal = table_rows(Path(args.kit_nominal).read_text().splitlines())
    kit_corner = table_rows(Path(args.kit_corner).read_text().splitlines())
    rows = table_rows(nominal)

    # The kit's corner set is tabled at other distances than the flow's rules
    # and extracts about three times their capacitance (0.49 against 0.16 pF
    # on one long port net of layout R1b). Only its spread is taken: the
    # median ratio of corner to nominal, for coupling, fringe and resistance.
    if sorted(kit_nominal) != sorted(kit_corner):
        sys.exit("corner_rules: the kit's rule files do not have the same tables")
    factors = []
    for column in (1, 2, 3):
        ratios = []
        for index, (resistance_table, base) in kit_nominal.items():
            corner = kit_corner[index][1]
            if base[:3] == corner[:3] if resistance_table else base[0] == corner[0]:
                if base[column] > 0 and (column == 3 or not resistance_table):
                    ratios.append(corner[column] / base[column])
        if not ratios:
            sys.exit(f"corner_rules: no ratio for column {column + 1}")
        factors.append(sorted(ratios)[len(ratios) // 2])
    for index, (resistance_table, values) in rows.items():
        scaled = values[:3] + [values[3] * factors[2]] if resistance_table else \
            [values[0]] + [value * factor for value, factor in zip(values[1:], factors)]
        nominal[index] = " ".join(f"{value:.6g}" for value in scaled)
    Path(args.out).write_text("\n".join(nominal) + "\n")
    print(f"corner_rules: {args.out}, coupling x{factors[0]:.3f}, fringe x{factors[1]:.3f}, "
          f"resistance x{factors[2]:.3f} from {Path(args.kit_corner).name}")


if __name__ == "__main__":
    main()
