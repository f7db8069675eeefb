#!/usr/bin/env python3
"""Writes a copy of a layout's DEF with one spare group taken out.

The group taken out is the one whose cells lie farthest from every other
group's cells, so that its neighbourhood loses its nearest spares. Its
components are dropped from COMPONENTS (with the count line corrected) and
its pins from every net. Prints the group's number. Used to see the spare
check fail on a layout that lacks a group.
"""

import math
import re
import sys
from collections import defaultdict

source, target = sys.argv[1], sys.argv[2]
spare = re.compile(r"^- (spare_g(\d+)_\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")

# Places of the spare cells by group
places = defaultdict(list)
with open(source) as def_file:
    for line in def_file:
        match = spare.match(line.strip())
        if match:
            places[int(match.group(2))].append((int(match.group(3)), int(match.group(4))))
if len(places) < 2:
    sys.exit("drop_group: fewer than two spare groups in the layout")

def isolation(group):
    return min(math.dist(a, b) for other, cells in places.items() if other != group
               for a in places[group] for b in cells)

dropped = max(sorted(places), key=isolation)
prefix = f"spare_g{dropped:02d}_"

with open(source) as def_file, open(target, "w") as out:
    lines = def_file.readlines()
    removed = 0
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.strip().startswith(f"- {prefix}"):
            removed += 1
    section = None
    skipping = False
    for line in lines:
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section = "components"
            count = int(text.split()[1])
            out.write(f"COMPONENTS {count - removed} ;\n")
            continue
        if text.startswith("END COMPONENTS"):
            section = None
        if section == "components":
            if text.startswith("- "):
                skipping = text.startswith(f"- {prefix}")
            if skipping:
                continue
        else:
            line = re.sub(r"\( " + re.escape(prefix) + r"\S+ \S+ \) ?", "", line)
        out.write(line)
print(f"drop_group: spare group {dropped:02d} taken out ({removed} cells)")
