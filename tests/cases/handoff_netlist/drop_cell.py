#!/usr/bin/env python3
"""Copy the physical netlist without its first logic cell, the kind of loss a bad filter makes."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
cell = re.compile(r"^\s*(?!TAPCELL|FILLER|DECAP)[A-Z]\w*_ASAP7_75t_\w+\s+\S+\s*\(.*?\);\n", re.M | re.S)
match = cell.search(text)
if not match:
    sys.exit("drop_cell: no logic cell found")
print(f"drop_cell: left out {match.group(0).split()[1]}")
open(target, "w").write(text[:match.start()] + text[match.end():])
