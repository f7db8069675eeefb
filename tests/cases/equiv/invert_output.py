#!/usr/bin/env python3
"""Copy of a netlist in which the inverter that drives an output port becomes a buffer."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="apb_slverr")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
driver = re.compile(r"^(\s*)INV(x\d+)(_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*\.Y\(\s*" + re.escape(arguments.port)
                    + r"\s*\)[^;]*;)", re.M)
text, found = driver.subn(r"\1BUFx2\3\4", text, count=1)
if not found:
    raise SystemExit(f"invert_output: no inverter drives {arguments.port}")
open(arguments.output, "w").write(text)
print(f"invert_output: {arguments.output}, {arguments.port} driven by a buffer")
