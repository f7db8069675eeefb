#!/usr/bin/env python3
"""Worst setup paths at SS and hold paths at FF from a sign-off run's timing reports.

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of a sign-off run folder
(build/signoff/mersey_bvg), over every mode, and prints the worst paths by
slack with their start, end (with the pin that the path reaches), unit and
modes; a path that two modes report
is listed once. A report that is missing, or a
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
    last_point = pin = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                start = line.split(":", 1)[1].strip()
                end = pin = None
            elif line.startswith("Endpoint:"):
                end = line.split(":", 1)[1].strip()
            elif line.rstrip().endswith("data arrival time") and pin is None and end is not None:
                # the endpoint's pin is the last point before the arrival line
                if last_point is None:
                    sys.exit(f"worst_paths: no endpoint pin before the arrival in {path}")
                pin = last_point
            elif end is not None and pin is None:
                fields = line.split()
                if len(fields) >= 2 and fields[-1].startswith("(") and fields[-1].endswith(")"):
                    last_point = fields[-2]
            elif "slack (" in line:
                fields = line.split()
                if start is None or end is None:
                    sys.exit(f"worst_paths: a slack without its start or end in {path}")
                try:
                    slack = float(fields[0])
                except ValueError:
                    sys.exit(f"worst_paths: unreadable slack line in {path}: {line.strip()}")
                if pin is None:
                    sys.exit(f"worst_paths: a slack without its endpoint pin in {path}")
                end_pin = pin.rsplit("/", 1)[1] if "/" in pin else pin
                paths.append((slack, start, f"{end.split(' (')[0]} {end_pin}", mode))
                start = end = pin = last_point = None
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
        # A path that both modes report is one path: keep its worst slack and
        # name every mode that reports it
        distinct = {}
        for slack, start, end, mode in paths:
            key = (start.split(" (")[0], end.split(" (")[0])
            if key in distinct:
                if mode not in distinct[key][1]:
                    distinct[key][1].append(mode)
            else:
                distinct[key] = (slack, [mode], end)
        print(f"{check} at {corner}, worst {arguments.count} distinct paths of the reports")
        print(f"{'Slack ps':>9}  {'Modes':<11} {'Unit':<18} {'Start':<48} End")
        ranked = sorted(distinct.items(), key=lambda item: item[1][0])
        if len(ranked) < arguments.count:
            sys.exit(f"worst_paths: only {len(ranked)} distinct {check} paths in the reports")
        for (start_name, end_name), (slack, modes_of, end) in ranked[: arguments.count]:
            print(f"{slack * 1e3:9.1f}  {','.join(modes_of):<11} {unit_of(end):<18} {start_name:<48} {end_name}")
        print()

if __name__ == "__main__":
    main()
