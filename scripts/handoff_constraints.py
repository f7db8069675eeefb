#!/usr/bin/env python3
"""Write the note of what the chip must supply, from the SDC and the measured clock insertion."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--func", required=True)
parser.add_argument("--shift", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--clock", action="append", default=[], help="clock report of one corner")
arguments = parser.parse_args()

print("Mersey-BVG constraints for the chip")
print("===================================")
print()
print(f"Measured on the routed database {arguments.database}. Port budgets and")
print("their reasons are in *Mersey-BVG integration notes*, section Port budgets.")
print()

# Clocks and case values by mode
print("Modes")
print("-----")
print()
rows = []
for mode, path in (("func", arguments.func), ("shift", arguments.shift)):
    clocks = []
    cases = []
    for line in open(path):
        match = re.match(r"\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", line)
        if match:
            clocks.append(f"{match.group(1)} {match.group(2)} ps")
        match = re.match(r"\s*set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            cases += [f"{port} = {match.group(1)}" for port in match.group(2).split()]
    rows.append((mode, path.split("/")[-1], ", ".join(clocks), ", ".join(cases)))
widths = [max(len(row[column]) for row in rows + [("Mode", "SDC", "Clocks", "Held by case analysis")])
          for column in range(4)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(title.ljust(width) for title, width in zip(("Mode", "SDC", "Clocks", "Held by case analysis"), widths)))
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print(rule)
print()

# Insertion delay
print("Clock insertion delay")
print("---------------------")
print()
print("From the clock pin to the sinks, without derates, with extracted parasitics.")
print("The chip balances its own tree against these figures.")
print()
header = ("Corner", "Clock", "Sinks", "Earliest (ps)", "Latest (ps)", "Latest sink")
rows = []
for path in arguments.clock:
    for line in open(path):
        words = line.split()
        if len(words) != 10 or words[4] != "earliest" or words[7] != "latest":
            raise SystemExit(f"handoff_constraints: unread line in {path}: {line.strip()}")
        corner, clock, group, count, _, earliest, _, _, latest, latest_pin = words
        rows.append((corner.upper(), clock, f"{count} {group}", earliest, latest, latest_pin))
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(title.ljust(width) for title, width in zip(header, widths)))
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print(rule)
print()

# Budgets as written
print("Port delays as written in the SDC")
print("---------------------------------")
print()
print("Every budget counts from the mean clock arrival at the block's registers")
print("(``at_mean_arrival``), so the chip meets it at the pin against its own clock")
print("edge plus the mean insertion delay above.")
print()
for mode, path in (("func", arguments.func), ("shift", arguments.shift)):
    print(f"``{mode}``::")
    print()
    for line in open(path):
        if re.match(r"\s*(set_input_delay|set_output_delay|set_max_delay|set_false_path|set_load)\b", line):
            print("    " + line.strip())
    print()
