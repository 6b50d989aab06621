#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)?\s*(clock uncertainty|clock reconvergence pessimism|library setup time|"
                   r"library hold time|library recovery time|library removal time|data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
BUFFER_NAMES = ("rebuffer", "load_slew", "wire", "split", "hold", "clone", "max_cap", "max_length")


class ReportError(Exception):
    pass


def split_paths(text):
    """Yield the lines of each path, from its Startpoint line to its slack line."""
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"path from {current[0][12:].strip()} has no slack line")
            current = [line]
        elif current is not None:
            current.append(line)
            if SLACK.match(line):
                yield current
                current = None
    if current is not None:
        raise ReportError(f"path from {current[0][12:].strip()} is cut short")


def parse_path(lines):
    fields = {}
    for line in lines[:8]:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                fields[key] = line.split(":", 1)[1].strip()
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in fields:
            raise ReportError(f"path without a {key} line: {lines[0]}")

    # A port's name is followed by its kind in parentheses.
    start, end = fields["Startpoint"].split(" (")[0], fields["Endpoint"].split(" (")[0]
    sections = [[]]         # launch then capture, each a list of rows; a max_delay path has no clock edges
    totals = {}
    slack = None
    for line in lines[8:]:
        if EDGE.match(line):
            if sections[-1]:
                sections.append([])
            continue
        row = ROW.match(line)
        if row and sections:
            sections[-1].append({"delay": float(row.group(4)), "time": float(row.group(5)), "pin": row.group(7),
                                 "cell": row.group(8), "output": row.group(1) is not None})
            continue
        total = TOTAL.match(line)
        if total:
            totals.setdefault(total.group(3), float(total.group(2) or total.group(1)))
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None or len(sections) > 2 or not sections[0] or "data arrival time" not in totals:
        raise ReportError(f"path {start} -> {end}: cannot read its launch rows and slack")

    launch, capture = sections[0], sections[1] if len(sections) == 2 else []
    # The data path begins at the startpoint's own pin: a register's clock
    # pin or an input port.
    first = next((i for i, row in enumerate(launch) if row["pin"] == start or row["pin"].startswith(start + "/")), None)
    if first is None:
        raise ReportError(f"path {start} -> {end}: startpoint pin not found in the launch rows")
    launch_latency = launch[first]["time"] - first_edge_time(launch)
    data = launch[first + 1:]
    capture_pin = next((row for row in reversed(capture) if row["pin"].startswith(end + "/")), None)
    arrival = totals["data arrival time"]
    cells = [row for row in data if row["output"]]
    buffers = [row for row in cells if row["pin"].split("/")[0].startswith(BUFFER_NAMES)]
    largest = sorted(cells, key=lambda row: -row["delay"])[:3]
    return {
        "group": fields["Path Group"], "type": fields["Path Type"], "start": start, "end": end, "slack": slack,
        "launch_latency": launch_latency, "data_delay": arrival - launch[first]["time"],
        "capture_latency": capture_pin["time"] - first_edge_time(capture) if capture_pin else None,
        "stages": len(cells), "buffers": len(buffers), "buffer_delay": sum(row["delay"] for row in buffers),
        "largest": largest, "check": next((totals[k] for k in totals if k.startswith("library")), None),
    }


def first_edge_time(rows):
    return rows[0]["time"] - rows[0]["delay"]


def describe(path):
    capture = "-" if path["capture_latency"] is None else f"{path['capture_latency']:.3f}"
    largest = ", ".join(f"{row['pin'].split('/')[0]} ({row['cell']}) {row['delay']:.3f}" for row in path["largest"])
    return "\n".join([
        f"{path['group']} {path['type']}  slack {path['slack']:+.3f} ns",
        f"  from {path['start']}",
        f"  to   {path['end']}",
        f"  launch clock {path['launch_latency']:.3f}, capture clock {capture}, data {path['data_delay']:.3f} ns "
        f"in {path['stages']} cells ({path['buffers']} buffers, {path['buffer_delay']:.3f} ns)",
        f"  largest: {largest}",
    ])


def main():
    parser = argparse.ArgumentParser(description="Start, end, clock latencies and main delays of each path in a timing report.")
    parser.add_argument("report", nargs="+", help="full path reports (report_checks with fanout, cap and slew fields)")
    parser.add_argument("--group", help="only paths of this path group")
    parser.add_argument("--count", type=int, default=0, help="only the first N paths of each report (0: all)")
    args = parser.parse_args()

    status = 0
    for name in args.report:
        try:
            paths = [parse_path(lines) for lines in split_paths(Path(name).read_text())]
        except (ReportError, OSError, UnicodeDecodeError) as error:
            print(f"path summary: FAIL {name}: {error}")
            status = 1
            continue
        if args.group:
            paths = [path for path in paths if path["group"] == args.group]
        if not paths:
            print(f"path summary: FAIL {name}: no path{' of group ' + args.group if args.group else ''}")
            status = 1
            continue
        paths.sort(key=lambda path: path["slack"])
        if args.count:
            paths = paths[:args.count]
        print(f"== {name}")
        for path in paths:
            print(describe(path))
    sys.exit(status)


if __name__ == "__main__":
    main()
