#!/usr/bin/env python3
"""Share of SLVT cells in a layout netlist, against the specification's limit."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit-pct", type=float, required=True)
arguments = parser.parse_args()

# Cells without logic are left out of the count, as the flow counts them,
# and so are the spare cells (instances spare_g*), which are counted apart
# and are all LVT by the plan.
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
instance = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+(\S+)\s*\(", re.M)

try:
    text = open(arguments.netlist).read()
except OSError as error:
    sys.exit(f"FAIL vt: {error}")

counts = {"L": 0, "R": 0, "SL": 0}
spares = {"L": 0, "R": 0, "SL": 0}
for match in instance.finditer(text):
    if physical.match(match.group(1)):
        continue
    if match.group(3).startswith("spare_g"):
        spares[match.group(2)] += 1
    else:
        counts[match.group(2)] += 1

cells = sum(counts.values())
if cells == 0:
    sys.exit(f"FAIL vt: no standard cells found in {arguments.netlist}")

share = 100.0 * counts["SL"] / cells
verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
print(f"{verdict} vt: {counts['SL']} SLVT of {cells} cells ({share:.1f}%), limit {arguments.limit_pct:.0f}%;"
      f" LVT {counts['L']}, RVT {counts['R']}; spare cells apart: {sum(spares.values())}, {spares['SL']} of them SLVT")
sys.exit(verdict != "PASS")
