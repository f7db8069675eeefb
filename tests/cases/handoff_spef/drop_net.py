#!/usr/bin/env python3
"""Copy a SPEF without the first net that has a load pin."""

import sys

source, target = sys.argv[1:]
dropped = None
with open(source) as spef, open(target, "w") as out:
    net = None
    for line in spef:
        if net is not None:
            net.append(line)
            if line.startswith("*END"):
                loaded = any(entry.startswith("*I ") and " I " in entry for entry in net)
                if dropped is None and loaded:
                    dropped = net[0].split()[1]
                else:
                    out.writelines(net)
                net = None
            continue
        if line.startswith("*D_NET"):
            net = [line]
            continue
        out.write(line)
if dropped is None:
    sys.exit("drop_net: no net with a load found")
print(f"drop_net: left out {dropped}")
