#!/usr/bin/env python3
"""Short excerpts of the worst setup and hold paths of a sign-off run."""

import argparse
import glob
import os
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
POINT = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):")
CLOCK_PIN = re.compile(r"/(CLK|GATE|clk\d)\s")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def read_paths(path, mode, corner):
    text = open(path).read().splitlines()
    starts = [index for index, line in enumerate(text) if line.startswith("Startpoint:")]
    if not starts:
        fail(f"{path}: no path")
    paths = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(text)
        lines = text[start:end]
        slack = [SLACK.match(line) for line in lines]
        slack = [match for match in slack if match]
        if len(slack) != 1:
            fail(f"{path}: path at line {start + 1} has {len(slack)} slack lines")
        header = [line for line in lines if POINT.match(line) or line.startswith("  ")][:6]
        if sum(1 for line in header if POINT.match(line)) != 4:
            fail(f"{path}: path at line {start + 1} lacks its start, end, group or type")
        paths.append({
            "slack": float(slack[0].group(1)),
            "mode": mode,
            "corner": corner,
            "lines": lines,
            "source": path,
        })
    return paths


def excerpt(path):
    """The header, the data path from the launching clock pin, and the check."""
    lines = path["lines"]
    header = []
    for line in lines:
        if line.startswith("Fanout") or line.startswith("Delay") or line.startswith("---"):
            break
        if line.strip():
            header.append(line)
    arrival = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
    required = next((index for index, line in enumerate(lines) if "data required time" in line), None)
    if arrival is None or required is None:
        fail(f"{path['source']}: a path lacks its arrival or required time")
    launch = 0
    for index in range(arrival):
        if CLOCK_PIN.search(lines[index]) or "(in)" in lines[index]:
            launch = index
    body = [lines[index] for index in range(launch, arrival + 1)]
    check = []
    capture = arrival + 1
    while capture < required:
        line = lines[capture]
        if "clock " in line and "edge" in line or CLOCK_PIN.search(line) or re.search(
                r"uncertainty|pessimism|library|output external|max_delay|min_delay|external delay", line):
            check.append(line)
        capture += 1
    tail = [line for line in lines[required:] if line.strip() and not line.startswith("---")][:4]
    return header + ["  ..."] + body + ["  ..."] + check + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="out folder of a sign-off run")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--setup", type=int, default=3)
    parser.add_argument("--hold", type=int, default=1)
    args = parser.parse_args()

    timing = os.path.join(args.signoff_dir, "timing")
    if not os.path.isdir(timing):
        fail(f"{timing}: no timing folder")
    setup, hold = [], []
    for mode in sorted(os.listdir(timing)):
        for corner_dir in sorted(glob.glob(os.path.join(timing, mode, "*"))):
            corner = os.path.basename(corner_dir)
            if corner.startswith("ss_"):
                report = os.path.join(corner_dir, "setup.rpt")
                if not os.path.exists(report):
                    fail(f"{report}: missing")
                setup += read_paths(report, mode, corner)
            elif corner.startswith("ff_"):
                report = os.path.join(corner_dir, "hold.rpt")
                if not os.path.exists(report):
                    fail(f"{report}: missing")
                hold += read_paths(report, mode, corner)
    if len(setup) < args.setup or len(hold) < args.hold:
        fail(f"{timing}: {len(setup)} setup and {len(hold)} hold paths found")

    print(f"Worst paths of {args.revision}, written by scripts/worst_paths.py from the")
    print(f"sign-off reports in {os.path.relpath(timing)}.")
    chosen = [("setup", path) for path in sorted(setup, key=lambda path: path["slack"])[:args.setup]]
    chosen += [("hold", path) for path in sorted(hold, key=lambda path: path["slack"])[:args.hold]]
    for number, (kind, path) in enumerate(chosen, 1):
        print()
        print(f"{number}. {kind}, mode {path['mode']}, corner {path['corner']}, slack {path['slack']:.3f} ns")
        print()
        for line in excerpt(path):
            print(f"    {line}")


if __name__ == "__main__":
    main()
