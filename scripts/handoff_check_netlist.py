#!/usr/bin/env python3
"""Check that the physical netlist holds the logical one's cells and nets, plus physical-only cells."""

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUPPLY_PINS = {"VDD", "VSS"}

parser = argparse.ArgumentParser()
parser.add_argument("logical")
parser.add_argument("physical")
arguments = parser.parse_args()

statement_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")


def cells(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    found = {}
    for statement in body.split(";"):
        match = statement_pattern.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        master, name, connections = match.groups()
        pins = {pin: net for pin, net in connection_pattern.findall(connections) if pin not in SUPPLY_PINS}
        found[name.strip()] = (master, pins)
    return found


logical = cells(arguments.logical)
physical = cells(arguments.physical)
failures = []
extra = {name: cell for name, cell in physical.items() if name not in logical}
for name, (master, _pins) in sorted(extra.items()):
    if not PHYSICAL_ONLY.match(master):
        failures.append(f"{name} ({master}) is only in the physical netlist")
for name, (master, pins) in sorted(logical.items()):
    if name not in physical:
        failures.append(f"{name} ({master}) missing from the physical netlist")
    elif physical[name] != (master, pins):
        failures.append(f"{name} differs between the netlists")
for failure in failures[:20]:
    print(f"FAIL {failure}")
if not logical or failures:
    sys.exit(f"handoff_check_netlist: {len(failures)} differences, {len(logical)} logical cells")
print(f"handoff_check_netlist: {len(logical)} cells alike in both, {len(extra)} physical-only cells besides")
