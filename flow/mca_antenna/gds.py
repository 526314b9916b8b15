import os
import sys

import klayout.db as kdb

# INPUTS
design = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
technology = kdb.Technology()
technology.load(os.environ["GDS_LYT"])

# DEF
# LEF paths are given in full, since the technology would look for them beside the DEF.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.map_file = os.path.abspath(os.environ["GDS_MAP"])
layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: the DEF has no cell {design}")

# CELL LAYOUTS
# The cells that the DEF placed hold LEF shapes. These are cleared and filled from the
# kit's GDS, while the router's via cells stay.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        placed.add(cell.name)
        cell.clear()
for path in gds_files:
    layout.read(path)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit("gds: no layout for " + " ".join(empty))

# OUTPUT
save = kdb.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: {out_file} with {len(placed)} cells from {len(gds_files)} files")
