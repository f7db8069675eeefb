#!/usr/bin/env python3
"""Worst setup paths at SS and hold paths at FF from a sign-off run's timing reports.

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of a sign-off run folder
(build/signoff/mersey_bvg), over every mode, and prints the worst paths by
slack with their start, end, unit and mode. A report that is missing, or a
path whose start, end or slack cannot be read, stops the script with an
error.
"""

import argparse
import os
import re
import sys

UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|u_[a-z_]+)\.")


def unit_of(point):
    if "(input port" in point or "(output port" in point:
        return "port"
    match = UNIT.match(point)
    return match.group(1) if match else "top"


def read_paths(path, mode):
    if not os.path.exists(path):
        sys.exit(f"worst_paths: {path} is missing")
    paths = []
    start = end = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                start = line.split(":", 1)[1].strip()
                end = None
            elif line.startswith("Endpoint:"):
                end = line.split(":", 1)[1].strip()
            elif "slack (" in line:
                fields = line.split()
                if start is None or end is None:
                    sys.exit(f"worst_paths: a slack without its start or end in {path}")
                try:
                    slack = float(fields[0])
                except ValueError:
                    sys.exit(f"worst_paths: unreadable slack line in {path}: {line.strip()}")
                paths.append((slack, start, end, mode))
                start = end = None
    if not paths:
        sys.exit(f"worst_paths: no path read from {path}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/mersey_bvg")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    timing = os.path.join(arguments.run, "timing")
    if not os.path.isdir(timing):
        sys.exit(f"worst_paths: {timing} is missing")
    modes = sorted(os.listdir(timing))
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        paths = []
        for mode in modes:
            paths += read_paths(os.path.join(timing, mode, corner, f"{check}.rpt"), mode)
        paths.sort(key=lambda item: item[0])
        print(f"{check} at {corner}, worst {arguments.count} of the reported paths")
        print(f"{'Slack ps':>9}  {'Mode':<6} {'Unit':<18} {'Start':<48} End")
        for slack, start, end, mode in paths[: arguments.count]:
            start_name = start.split(" (")[0]
            end_name = end.split(" (")[0]
            print(f"{slack * 1e3:9.1f}  {mode:<6} {unit_of(end):<18} {start_name:<48} {end_name}")
        print()


if __name__ == "__main__":
    main()
