#!/usr/bin/env python3
"""Static drop of each rail from the IR check's voltage files, with a picture of the worst region."""
import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_picture import write_png  # noqa: E402

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise SystemExit(f"ir map: {path} does not start with the columns {','.join(COLUMNS)}")
        points = []
        for number, row in enumerate(rows, start=2):
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise SystemExit(f"ir map: {path} line {number} cannot be read: {row}")
    if not points:
        raise SystemExit(f"ir map: {path} holds no voltages")
    return numpy.array(points)


def colour_map(fraction):
    """White through yellow to red for 0 to 1."""
    fraction = numpy.clip(fraction, 0.0, 1.0)
    red = numpy.full_like(fraction, 255.0)
    green = 255.0 * (1.0 - 0.8 * fraction)
    blue = 255.0 * numpy.clip(1.0 - 2.0 * fraction, 0.0, 1.0)
    return numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)


def picture(x, y, drop, box, pixels, scale_mv, zoom):
    x0, y0, x1, y1 = box
    step = max(x1 - x0, y1 - y0) / pixels
    columns = max(int(numpy.ceil((x1 - x0) / step)), 1)
    rows = max(int(numpy.ceil((y1 - y0) / step)), 1)
    grid = numpy.full((rows, columns), -1.0)
    inside = (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
    column = ((x[inside] - x0) / step).astype(int).clip(0, columns - 1)
    row = (rows - 1 - ((y[inside] - y0) / step).astype(int)).clip(0, rows - 1)
    numpy.maximum.at(grid, (row, column), drop[inside])
    image = colour_map(grid / scale_mv)
    image[grid < 0] = (235, 235, 235)
    return image.repeat(zoom, axis=0).repeat(zoom, axis=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the IR check's folder with NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply of the check's corner in volts")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--window", type=float, default=400.0, help="side of the worst-region picture in um")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    status = 0
    print(f"{'rail':6s} {'worst mV':>9s} {'worst %':>8s} {'limit %':>8s}  {'at x, y (um)':>20s}  verdict")
    for net, nominal in (("VDD", args.supply), ("VSS", 0.0)):
        points = read_voltages(os.path.join(args.ir_dir, f"{net}.voltage.csv"))
        x, y, volts = points[:, 0], points[:, 1], points[:, 2]
        drop = numpy.abs(volts - nominal) * 1000.0
        worst = int(numpy.argmax(drop))
        percent = drop[worst] / (args.supply * 1000.0) * 100.0
        verdict = "pass" if percent <= args.limit_pct else "FAIL"
        status |= verdict != "pass"
        print(f"{net:6s} {drop[worst]:9.3f} {percent:8.4f} {args.limit_pct:8.1f}  "
              f"{x[worst]:9.1f}, {y[worst]:8.1f}  {verdict}")

        scale = max(drop[worst], 1e-6)
        whole = (x.min(), y.min(), x.max(), y.max())
        write_png(os.path.join(args.out, f"ir_{net}.png"), picture(x, y, drop, whole, 250, scale, 2))
        half = args.window / 2
        region = (x[worst] - half, y[worst] - half, x[worst] + half, y[worst] + half)
        write_png(os.path.join(args.out, f"ir_{net}_worst.png"), picture(x, y, drop, region, 100, scale, 4))
    print(f"ir map: pictures in {args.out} (white is no drop, red the rail's worst; "
          f"whole die in bins of about 10 um, worst region in bins of {args.window / 100:g} um)")
    return status


if __name__ == "__main__":
    sys.exit(main())
