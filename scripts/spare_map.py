#!/usr/bin/env python3
"""Picture of where the spare cells stand: die, standard-cell rows (the SRAM
macros are the gaps between them) and the spare groups, from a layout's DEF.

Usage: $PYTHON_EXE scripts/spare_map.py FINAL.def OUT.png

Reads the DEF's die area, rows and components; draws the rows in grey,
each spare cell as a filled red box and a blue 30 um circle
around each group's centre (the reach that the spare check requires). It
judges nothing: make check_spares does.
"""

import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]

units = 1000
die = None
rows = []
spares = {}
section = None
with open(source) as def_file:
    for line in def_file:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", text)]
            die = numbers[:4]
        elif text.startswith("ROW "):
            words = text.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step, y + 270 * units // 1000))
        elif text.startswith("COMPONENTS "):
            section = "components"
        elif text.startswith("END COMPONENTS"):
            section = None
        elif section == "components" and text.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                continue
            name, cell, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if name.startswith("spare_g"):
                group = int(re.match(r"spare_g(\d+)_", name).group(1))
                spares.setdefault(group, []).append((x, y))
if die is None:
    sys.exit("spare_map: no DIEAREA in " + source)

# The macros show as the gaps that the rows leave around them.
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
row_layer = layout.layer(1, 0)
die_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)
reach_layer = layout.layer(4, 0)
top.shapes(die_layer).insert(db.Box(die[0], die[1], die[2], die[3]))
for x0, y0, x1, y1 in rows:
    top.shapes(row_layer).insert(db.Box(x0, y0, x1, y1))
reach = 30 * units
for group, cells in spares.items():
    for x, y in cells:
        top.shapes(spare_layer).insert(db.Box(x - 400, y - 400, x + 1400, y + 670))
    cx = sum(x for x, _ in cells) / len(cells)
    cy = sum(y for _, y in cells) / len(cells)
    points = [db.Point(int(cx + reach * math.cos(a * math.pi / 32)), int(cy + reach * math.sin(a * math.pi / 32)))
              for a in range(64)]
    top.shapes(reach_layer).insert(db.Path(points + [points[0]], 150))

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
colours = {1: (0x707070, True), 2: (0xffffff, False), 3: (0xff3030, True), 4: (0x30c0ff, False)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    layer_number = layout.get_info(node.layer_index()).layer
    colour, filled = colours.get(layer_number, (0xffffff, False))
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(target, 900, 724)
print(f"spare_map: {len(spares)} groups, {sum(len(c) for c in spares.values())} cells, {len(rows)} rows -> {target}")
