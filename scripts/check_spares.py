#!/usr/bin/env python3
"""Spare-cell check of a placed or routed layout.

Reads the layout's DEF (rows, components, nets) and the cell LEFs for the
spare cells' sizes, and checks the spare cells against the plan in the
specification (section "Spare cells and metal-only changes"):

- reach: every standard-cell row site lies within --reach um (30) of a spare
  cell, measured from the site's centre to the nearest point of the cell's
  outline. This is exact for every site of every row: each row is tested
  against the union of the intervals that the spare cells cover on it.
- mix: every group spare_gNN holds the kinds and counts of the plan, and two
  tie cells.
- ties: every input of a spare cell is on its own group's tie-low or tie-high
  net, and every spare output is open, so no spare flop is on a scan chain,
  a clock or scan_en.
- no spare is SLVT.

It prints the groups, the spare cells by kind with their share of the
design's cells and area, the distance of the farthest row site on every
fourth row to 0.1 um (a figure, not the verdict), and one FAIL line
for each miss, then exits 1 on any miss. It does not judge timing, whether
the mix suits a particular change, or anything outside the DEF.
"""

import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict

# The plan's mix in each group: kind -> (cell name without the Vt suffix,
# count). The kind is the instance name's stem: spare_g07_nand2_1 is kind
# nand2, index 1; the tie cells are spare_gNN_tielo and spare_gNN_tiehi.
MIX = {
    "sdfh": ("SDFHx1", 2),
    "nand2": ("NAND2x1", 2),
    "nor2": ("NOR2x1", 2),
    "aoi21": ("AOI21x1", 1),
    "oai21": ("OAI21x1", 1),
    "aoi22": ("AOI22x1", 1),
    "oai22": ("OAI22x1", 1),
    "ao22": ("AO22x1", 1),
    "xor2": ("XOR2x1", 1),
    "xnor2": ("XNOR2x1", 1),
    "inv": ("INVx2", 2),
    "buf": ("BUFx4f", 2),
    "tielo": ("TIELOx1", 1),
    "tiehi": ("TIEHIx1", 1),
}
OUTPUT_PINS = {"Y", "QN", "L", "H"}
NAME = re.compile(r"^spare_g(\d+)_(tielo|tiehi|[a-z0-9]+_\d+)$")

failures = []


def fail(kind, text):
    failures.append(f"FAIL {kind}: {text}")


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Units, die, rows, all components' cell and place, spare net pins."""
    units = None
    rows = []
    components = {}
    spare_pins = defaultdict(list)  # net -> [(inst, pin)] for spare pins
    counts = Counter()
    section = None
    pending = ""
    net_name = None
    net_open = False
    with open(path) as def_file:
        for raw in def_file:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    words = line.split()
                    try:
                        rows.append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                     int(words[9]), int(words[11]), int(words[12])))
                    except (IndexError, ValueError):
                        raise SystemExit(f"check_spares: unreadable row line: {line}")
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                pending += " " + line
                if not line.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if not words or words[0] != "-":
                    raise SystemExit(f"check_spares: unreadable component: {' '.join(words)}")
                name, cell = unescape(words[1]), words[2]
                place = None
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in words:
                        at = words.index(key)
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                components[name] = (cell, place)
                counts["components"] += 1
            elif section == "nets":
                if line.startswith("- "):
                    net_name = unescape(line.split()[1])
                    net_open = True
                    line = line[len(line.split()[0]) + len(line.split()[1]) + 2:]
                if not net_open:
                    continue
                # Connections stand before the first '+' (routing follows)
                cut = line.find("+")
                part = line if cut < 0 else line[:cut]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                    inst = unescape(inst)
                    if inst.startswith("spare_g"):
                        spare_pins[net_name].append((inst, pin))
                if cut >= 0 or line.endswith(";"):
                    net_open = False
    if units is None or not rows or not components:
        raise SystemExit(f"check_spares: {path} lacks units, rows or components")
    return units, rows, components, spare_pins


def count_uncovered(rows, units, boxes, reach, row_step):
    """Row sites, and those farther than reach from every box, on every
    row_step-th row; with the first such site's centre."""
    box_y0 = [b[1] for b in boxes]
    sites = 0
    uncovered = 0
    first = None
    line = 0
    for (_site, x, y, nx, ny, sx, sy) in rows:
        for j in range(max(ny, 1)):
            line += 1
            if (line - 1) % row_step:
                continue
            centre_y = (y + j * sy) / units + 0.135
            first_x = x / units + sx / units / 2
            step = sx / units
            lo = bisect.bisect_left(box_y0, centre_y - reach - 2.0)
            hi = bisect.bisect_right(box_y0, centre_y + reach)
            intervals = []
            for (bx0, by0, bx1, by1) in boxes[lo:hi]:
                dy = max(by0 - centre_y, 0.0, centre_y - by1)
                if dy > reach:
                    continue
                half = math.sqrt(reach * reach - dy * dy)
                intervals.append((bx0 - half, bx1 + half))
            intervals.sort()
            merged = []
            for a, b in intervals:
                if merged and a <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], b)
                else:
                    merged.append([a, b])
            sites += nx
            # Site i, centred at first_x + i * step, is covered if its centre
            # lies in a merged interval. The intervals are disjoint, so the
            # index ranges that they cover are too.
            covered = 0
            next_free = 0
            first_free = None
            for a, b in merged:
                lo_i = max(0, math.ceil((a - first_x) / step - 1e-9))
                hi_i = min(nx - 1, math.floor((b - first_x) / step + 1e-9))
                if hi_i < lo_i:
                    continue
                if first_free is None and lo_i > next_free:
                    first_free = next_free
                covered += hi_i - lo_i + 1
                next_free = hi_i + 1
            if first_free is None and next_free < nx:
                first_free = next_free
            if covered < nx:
                uncovered += nx - covered
                if first is None:
                    first = (first_x + first_free * step, centre_y)
    return sites, uncovered, first


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--reach", type=float, default=30.0, help="um")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, rows, components, spare_pins = read_def(args.def_file)

    # Spares by group and kind
    groups = defaultdict(Counter)
    spares = {}
    for name, (cell, place) in components.items():
        if not name.startswith("spare_g"):
            continue
        match = NAME.match(name)
        if not match:
            fail("names", f"{name} does not follow spare_gNN_KIND_N or spare_gNN_tielo/tiehi")
            continue
        group, kind = int(match.group(1)), match.group(2).split("_")[0]
        if kind not in MIX:
            fail("mix", f"{name} is of no planned kind")
            continue
        base, _ = MIX[kind]
        if not re.match(re.escape(base) + r"_ASAP7_75t_[LR]$", cell):
            fail("mix", f"{name} is {cell}, planned {base} in LVT or RVT")
        if cell.endswith("_SL"):
            fail("slvt", f"{name} is SLVT")
        if place is None:
            fail("placed", f"{name} has no place")
            continue
        if cell not in sizes:
            fail("lef", f"no size for {cell}")
            continue
        groups[group][kind] += 1
        width, height = sizes[cell]
        x, y = place[0] / units, place[1] / units
        spares[name] = (group, kind, cell, x, y, x + width, y + height)

    if not groups:
        fail("groups", "the layout holds no spare cell")
    for group, kinds in sorted(groups.items()):
        for kind, (base, count) in MIX.items():
            if kinds[kind] != count:
                fail("mix", f"group {group:02d} has {kinds[kind]} {kind}, planned {count}")

    # Ties and open outputs
    tied = set()
    for net, pins in spare_pins.items():
        for inst, pin in pins:
            if inst not in spares:
                fail("ties", f"net {net} names {inst}, which is no placed spare")
                continue
            group = spares[inst][0]
            if pin in OUTPUT_PINS:
                kind = spares[inst][1]
                tie_net = {"tielo": "tie0", "tiehi": "tie1"}.get(kind)
                if not (tie_net and net == f"spare_g{group:02d}_{tie_net}"):
                    fail("open", f"{inst}/{pin} drives {net}")
            else:
                if net not in (f"spare_g{group:02d}_tie0", f"spare_g{group:02d}_tie1"):
                    fail("ties", f"{inst}/{pin} is on {net}, not on its group's tie nets")
                tied.add((inst, pin))
    input_pins = {"sdfh": ["D", "SI", "SE", "CLK"], "nand2": ["A", "B"], "nor2": ["A", "B"],
                  "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"],
                  "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"],
                  "ao22": ["A1", "A2", "B1", "B2"], "xor2": ["A", "B"], "xnor2": ["A", "B"],
                  "inv": ["A"], "buf": ["A"], "tielo": [], "tiehi": []}
    for name, (group, kind, *_rest) in spares.items():
        for pin in input_pins[kind]:
            if (name, pin) not in tied:
                fail("ties", f"{name}/{pin} is not tied")

    # Reach, exact: for each row, the intervals of x that lie within reach of
    # some spare cell, merged, must hold every site centre of the row.
    boxes = sorted(((x0, y0, x1, y1) for (_g, _k, _c, x0, y0, x1, y1) in spares.values()),
                   key=lambda b: b[1])
    sites, uncovered, first = count_uncovered(rows, units, boxes, args.reach, 1)
    if uncovered:
        fail("reach", f"{uncovered} of {sites} row sites lie farther than {args.reach:g} um from every "
                      f"spare cell, the first at ({first[0]:.2f}, {first[1]:.2f}) um")

    # The farthest site, as a figure: the least reach that covers every
    # fourth row, to 0.1 um
    low, high = 0.0, 102.4
    while high - low > 0.1:
        middle = (low + high) / 2
        if count_uncovered(rows, units, boxes, middle, 4)[1]:
            low = middle
        else:
            high = middle
    farthest = high

    # Figures
    design_cells = 0
    design_area = 0.0
    for name, (cell, place) in components.items():
        if name.startswith("spare_g") or cell.startswith(("FILLER", "TAPCELL")) or cell.startswith("fakeram"):
            continue
        design_cells += 1
        if cell in sizes:
            design_area += sizes[cell][0] * sizes[cell][1]
    kinds = Counter()
    spare_area = 0.0
    for (_g, kind, cell, x0, y0, x1, y1) in spares.values():
        kinds[kind] += 1
        spare_area += (x1 - x0) * (y1 - y0)
    print(f"spares: {len(groups)} groups, {len(spares)} cells, {spare_area:.1f} um2")
    print("spares by kind: " + ", ".join(f"{k} {kinds[k]}" for k in MIX))
    if design_cells:
        print(f"spares against the design's {design_cells} cells (fill, taps, macros and spares aside): "
              f"{100.0 * len(spares) / design_cells:.2f}% of the cells, "
              f"{100.0 * spare_area / max(design_area, 1e-9):.2f}% of their {design_area:.0f} um2")
    print(f"farthest row site from a spare cell, every fourth row: {farthest:.1f} um")
    print(f"row sites within {args.reach:g} um of a spare cell: {sites - uncovered} of {sites}")
    for line in failures:
        print(line)
    if failures:
        sys.exit(1)
    print("PASS spares")


if __name__ == "__main__":
    main()
