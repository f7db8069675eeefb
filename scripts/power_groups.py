#!/usr/bin/env python3
"""Power of the layout's cells by where they came from, from sign-off's per-instance power table."""

import argparse
import csv
import re

parser = argparse.ArgumentParser()
parser.add_argument("table", help="power/instances.tsv of a sign-off run")
arguments = parser.parse_args()

# Groups by instance name, first match wins
groups = [
    ("SRAM macros", r".*\.u_macro$"),
    ("spare cells", r"spare_g"),
    ("repair buffers", r"rebuffer\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("scan-enable tree", r"scan_en_tree_"),
    ("clock tree buffers", r"(clkbuf_|group_clk_delay\d+$|port_clk_leaf\d+$)"),
    ("remapped gates", r"remap\d+$"),
    ("output port buffers", r"output\d+$"),
    ("input port buffers", r"input\d+$"),
    ("slew repair buffers", r"load_slew\d+$"),
    ("taps, end caps and fill", r"(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_|FILLER_)"),
    ("synthesized cells", r".*"),
]
patterns = [(name, re.compile(pattern)) for name, pattern in groups]
totals = {name: [0, 0.0, 0.0, 0.0] for name, _ in groups}

with open(arguments.table) as table:
    rows = csv.DictReader(table, delimiter="\t")
    missing = {"instance", "internal_w", "switching_w", "leakage_w", "total_w"} - set(rows.fieldnames or [])
    if missing:
        raise SystemExit(f"power_groups: {arguments.table} lacks the columns {sorted(missing)}")
    for row in rows:
        name = next(name for name, pattern in patterns if pattern.match(row["instance"]))
        entry = totals[name]
        entry[0] += 1
        entry[1] += float(row["internal_w"]) + float(row["switching_w"])
        entry[2] += float(row["leakage_w"])
        entry[3] += float(row["total_w"])

whole = sum(entry[3] for entry in totals.values())
if whole <= 0:
    raise SystemExit(f"power_groups: no power read from {arguments.table}")
print(f"{'Group':<26}{'Cells':>9}{'Dynamic mW':>12}{'Leakage mW':>12}{'Total mW':>10}{'Share':>8}")
for name, _ in groups:
    count, dynamic, leakage, total = totals[name]
    print(f"{name:<26}{count:>9,}{dynamic * 1e3:>12.2f}{leakage * 1e3:>12.3f}{total * 1e3:>10.2f}{total / whole:>8.1%}")
print(f"{'all':<26}{sum(entry[0] for entry in totals.values()):>9,}{'':>12}{'':>12}{whole * 1e3:>10.2f}")
