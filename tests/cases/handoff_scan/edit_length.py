#!/usr/bin/env python3
"""Copy a scan description with chain 3 one flop short."""

import sys

source, target = sys.argv[1:]
lines = open(source).read().splitlines()
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["chain", "3"]:
        words[6] = str(int(words[6]) - 1)
        lines[number] = " ".join(words)
        break
else:
    sys.exit("edit_length: no chain 3")
open(target, "w").write("\n".join(lines) + "\n")
