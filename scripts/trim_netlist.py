#!/usr/bin/env python3
"""Copy a flat netlist without some output ports and without cells that have no pins."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--drop-port", action="append", default=[],
                    help="output port that becomes an internal wire")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
header_end = text.index(";", text.index("module")) + 1
header = text[:header_end]
body = text[header_end:]

for port in arguments.drop_port:
    listed = re.compile(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|\))")
    if not listed.search(header):
        sys.exit(f"trim_netlist: {port} is not a port of the top module")
    header = listed.sub(lambda match: "" if match.group(1) == "," else "(", header, count=1)
    header = re.sub(r"\(\s*,", "(", header)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    body, found = declaration.subn(r"\1wire\2", body, count=1)
    if not found:
        sys.exit(f"trim_netlist: no output declaration of {port}")

# Taps, fillers and decaps have no signal pins and no function
physical = re.compile(r"^\s*\w+\s+\\?\S+\s*\(\s*\)\s*;\s*\n", re.M)
body, dropped = physical.subn("", body)

open(arguments.output, "w").write(header + body)
print(f"trim_netlist: {', '.join(arguments.drop_port) or 'no ports'} dropped, {dropped} cells without pins dropped")
