#!/usr/bin/env python3
"""Copy of a netlist in which the inverter or buffer that drives an output port swaps for the other."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="apb_slverr")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
def driven_by(kind):
    return re.compile(r"^(\s*)" + kind + r"(x\d+)(_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*\.Y\(\s*"
                      + re.escape(arguments.port) + r"\s*\)[^;]*;)", re.M)


text, found = driven_by("INV").subn(r"\1BUFx2\3\4", text, count=1)
swapped = "a buffer"
if not found:
    text, found = driven_by("BUF").subn(r"\1INVx2\3\4", text, count=1)
    swapped = "an inverter"
if not found:
    raise SystemExit(f"invert_output: no inverter or buffer drives {arguments.port}")
open(arguments.output, "w").write(text)
print(f"invert_output: {arguments.output}, {arguments.port} driven by {swapped}")
