# GDS of the final layout: the DEF's cells and wiring, with each cell's
# own GDS from the kit

import os
import sys

import pya

kit = os.environ["KIT"]
platform = os.environ["PLATFORM_DIR"]
pnr_dir = os.environ["PNR_DIR"]


def kit_list(name):
    with open(os.path.join(kit, name)) as listing:
        return listing.read().split()


macros = kit_list("macros.txt")

# LEF and DEF reading as the platform's technology sets it up, with every
# LEF named by its absolute path, since relative paths count from the
# DEF's folder and a LEF that is not found leaves a dummy cell
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in kit_list("lef.txt")] + [
    os.path.abspath(os.path.join(kit, "lef", macro + ".lef")) for macro in macros
]
# Cells come in as empty shells named as in the LEF, and the GDS below
# fills them.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.path.join(pnr_dir, "final.def"), options)
top = layout.top_cell()
for gds in kit_list("gds.txt"):
    layout.read(gds)

# The kit has no GDS for its SRAM macros, so they stay empty. Any other
# empty cell is an error.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in macros:
        empty.append(cell.name)
if empty:
    print("gds_merge: cells without GDS: " + " ".join(sorted(empty)[:10]))
    sys.exit(1)

# The SRAM shells hold the LEF's pin shapes, and some signal pins there lie
# 24 nm from a supply pin, under the M4 spacing rule. Only their labels and
# outline are kept, as for any macro whose GDS the kit lacks.
boundary = layout.find_layer(235, 0)
for name in macros:
    cell = layout.cell(name)
    if cell is None:
        continue
    for layer in layout.layer_indexes():
        if layer == boundary:
            continue
        shapes = cell.shapes(layer)
        for shape in list(shapes.each(pya.Shapes.SAll & ~pya.Shapes.STexts)):
            shapes.erase(shape)

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(os.path.join(pnr_dir, "final.gds"))
print("gds_merge: wrote %s, top cell %s" % (os.path.join(pnr_dir, "final.gds"), top.name))
