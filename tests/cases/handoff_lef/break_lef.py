#!/usr/bin/env python3
"""Two broken copies of the LEF abstract: bk_valid moved to the east edge, vw_ready removed."""

import re
import sys

source, folder = sys.argv[1:]
text = open(source).read()
width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))

# bk_valid's shapes mirrored from the west edge to the east edge
pin = re.search(r"  PIN bk_valid\n.*?  END bk_valid\n", text, re.S)
if not pin:
    sys.exit("break_lef: no pin bk_valid")


def mirror(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {width - x1:g} {y0:g} {width - x0:g} {y1:g} ;"


moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", mirror, pin.group(0))
open(f"{folder}/pin_edge.lef", "w").write(text.replace(pin.group(0), moved))

# vw_ready left out
pin = re.search(r"  PIN vw_ready\n.*?  END vw_ready\n", text, re.S)
if not pin:
    sys.exit("break_lef: no pin vw_ready")
open(f"{folder}/pin_missing.lef", "w").write(text.replace(pin.group(0), ""))
