# Streams the routed DEF to GDS with the platform's layer map, the cells
# taken from the kit's layouts.
import os
import sys

import klayout.db as db

def_file, gds_file, top = sys.argv[1:4]
tech = db.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
# The technology file names its LEF relative to a flow folder, so every LEF
# is given with its full path.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {def_file}")

# CELLS
# Cells from the LEF keep only their vias; the kit's layouts fill them in.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

# Cells that are still empty have no layout; only the macros may.
allowed = os.environ.get("ALLOW_EMPTY", "").split()
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top_cell.cell_index():
        if not any(cell.name.startswith(name) for name in allowed):
            missing.append(cell.name)
if missing:
    sys.exit("stream_gds: no layout for " + " ".join(sorted(missing)))

# Only the design's tree is written, without the cells of the kit's files
# that it does not use.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
output.write(gds_file)
print(f"stream_gds: {gds_file} written, {output.cells()} cells")
