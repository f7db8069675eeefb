#!/usr/bin/env python3
"""Signal pins of the block's LEF abstract by edge and port group.

Reads a hand-off LEF (build/handoff/mersey_bvg.lef) and prints, for each
group of ports, its edge, pin count, the span of pin centres along the edge
from the die's south-west corner (in um) and the layers. A signal pin that
does not touch a die edge, or that belongs to no group, stops the script
with an error, as does a LEF without its SIZE line.
"""

import re
import sys
from collections import OrderedDict

GROUPS = OrderedDict([
    ("bk_valid, bk_data, bk_ready", re.compile(r"^bk_")),
    ("cu_valid, cu_data, cu_ready", re.compile(r"^cu_")),
    ("vw_valid, vw_data, vw_ready", re.compile(r"^vw_")),
    ("rst_n", re.compile(r"^rst_n$")),
    ("clk", re.compile(r"^clk$")),
    ("pclk, presetn, apb_*", re.compile(r"^(pclk|presetn|apb_)")),
    ("scan_en", re.compile(r"^scan_en$")),
    ("scan_in, scan_out", re.compile(r"^scan_(in|out)\[")),
])


def read_lef(path):
    size = None
    pins = {}
    name = use = layer = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SIZE" and name is None:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                name, use, layer = fields[1], None, None
                pins[name] = {"use": None, "rects": []}
            elif fields[0] == "USE" and name is not None:
                pins[name]["use"] = fields[1]
            elif fields[0] == "LAYER" and name is not None:
                layer = fields[1]
            elif fields[0] == "RECT" and name is not None:
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                pins[name]["rects"].append((layer, x0, y0, x1, y1))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
    if size is None:
        sys.exit(f"pin_table: no SIZE line in {path}")
    return size, pins


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if x0 <= 0.0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    return None, None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py BLOCK.lef")
    (width, height), pins = read_lef(sys.argv[1])
    table = OrderedDict((group, []) for group in GROUPS)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((g for g, pattern in GROUPS.items() if pattern.match(name)), None)
        if group is None:
            sys.exit(f"pin_table: {name} belongs to no group")
        if not pin["rects"]:
            sys.exit(f"pin_table: {name} has no shape")
        edge, position = edge_of(pin["rects"][0], width, height)
        if edge is None:
            sys.exit(f"pin_table: {name} touches no die edge")
        table[group].append((edge, position, pin["rects"][0][0]))
    print(f"die {width} x {height} um")
    print(f"{'Edge':<6} {'Pins':<30} {'Count':>5}  {'From, to':<14} Layers")
    for group, entries in table.items():
        if not entries:
            sys.exit(f"pin_table: no pin of {group}")
        edges = sorted({edge for edge, _, _ in entries})
        for edge in edges:
            on_edge = [(p, l) for e, p, l in entries if e == edge]
            low = min(p for p, _ in on_edge)
            high = max(p for p, _ in on_edge)
            layers = ", ".join(sorted({l for _, l in on_edge}))
            span = f"{low:.2f}" if len(on_edge) == 1 else f"{low:.1f}, {high:.1f}"
            print(f"{edge:<6} {group:<30} {len(on_edge):>5}  {span:<14} {layers}")


if __name__ == "__main__":
    main()
