#!/usr/bin/env python3
"""Open the process monitor keep-out in a block abstract's obstructions."""

import argparse
import json
import sys
from pathlib import Path

# The abstract writer blocks every occupied layer over the whole outline. The
# chip places its process monitor in the keep-out square and wires it on
# Metal1 to Metal5, so the obstructions there are cut back to the outline
# less the square. TopMetal1 is cut back too: in the square it holds only the
# supply straps, which stand in the abstract as pins, and the monitor's
# connections come down between them.
OPEN_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
               "Via1", "Via2", "Via3", "Via4", "TopVia1"}


def subtract(rect, hole):
    """Pieces of a rectangle that lie outside a hole, as rectangles."""
    x0, y0, x1, y1 = rect
    h0, h1, h2, h3 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    if h0 >= h2 or h1 >= h3:
        return [rect]
    pieces = [(x0, y0, h0, y1), (h2, y0, x1, y1), (h0, y0, h2, h1), (h0, h3, h2, y1)]
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def open_keepout(lines, keepout):
    """The LEF's lines with the obstructions on OPEN_LAYERS cut back from the keep-out."""
    result = []
    in_obs = False
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer in OPEN_LAYERS:
            if words[:1] != ["RECT"] or len(words) != 6 or words[5] != ";":
                raise ValueError(f"obstruction on {layer} that is not a plain rectangle: {line.strip()}")
            rect = tuple(float(w) for w in words[1:5])
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            indent = line[:len(line) - len(line.lstrip())]
            for piece in subtract(rect, keepout):
                result.append(f"{indent}RECT  {' '.join(number(v) for v in piece)} ;\n")
            continue
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--plan", required=True, help="floorplan.json with the keep-out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    keepout = tuple(json.loads(Path(args.plan).read_text())["keepout"])
    lines = Path(args.lef).read_text().splitlines(keepends=True)
    try:
        opened = open_keepout(lines, keepout)
    except ValueError as error:
        sys.exit(f"lef_keepout: {error}")
    note = (f"# Obstructions opened over the keep-out {' '.join(number(v) for v in keepout)}"
            f" by scripts/lef_keepout.py\n")
    Path(args.out).write_text(opened[0] + note + "".join(opened[1:]))
    print(f"lef_keepout: {args.out}, keep-out {keepout} open on {', '.join(sorted(OPEN_LAYERS))}")


if __name__ == "__main__":
    main()
