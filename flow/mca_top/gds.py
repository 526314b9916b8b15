import os
import sys

import klayout.db as kdb

# INPUTS
design = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
partition_files = os.environ["GDS_PARTITIONS"].split()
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
# kit's GDS and the partition's, while the router's via cells stay.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        placed.add(cell.name)
        cell.clear()


def same_layout(first, second):
    """Whether two cells cover the same area on every layer and have as many children.
    Shapes that a file holds twice over count once."""
    if first.child_cells() != second.child_cells():
        return False
    layers = {}
    for cell in (first, second):
        source = cell.layout()
        for index in source.layer_indexes():
            info = source.get_info(index)
            layers.setdefault((info.layer, info.datatype), []).append((cell, index))
    for entries in layers.values():
        regions = [kdb.Region(cell.shapes(index)) for cell, index in entries]
        if len(regions) == 1:
            if not regions[0].is_empty():
                return False
        elif not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


# The kit's SRAMs share subcells by name, and the partition's GDS brings its own copies
# of the kit's cells and of its router's vias. A file is read only if the design places
# one of its top cells, and every cell that it shares with a file read before must hold
# the same shapes. Its layout then replaces the empty outlines of the placed cells.
# The kit's 1024x32 and 512x32 SRAMs hold different layouts under some of the same
# subcell names. A kit SRAM file's subcells of that kind take its macro's name as a
# suffix before the merge, so that each macro keeps its own.
used = 0
for path in gds_files + partition_files:
    source = kdb.Layout()
    source.read(path)
    macros = [source.cell(index).name for index in source.each_top_cell() if source.cell(index).name in placed]
    if not macros:
        print(f"gds: nothing placed from {path}")
        continue
    conflicts = []
    for cell in source.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_empty() and cell.name in placed:
            continue
        if not same_layout(existing, cell):
            conflicts.append(cell.name)
    if conflicts and (path in partition_files or len(macros) != 1 or macros[0] in conflicts):
        sys.exit(f"gds: {path} holds other layouts of " + " ".join(sorted(conflicts)))
    if conflicts:
        for name in sorted(conflicts):
            renamed = f"{name}_{macros[0]}"
            if layout.cell(renamed) is not None or source.cell(renamed) is not None:
                sys.exit(f"gds: {path}: the name {renamed} is taken")
            source.cell(name).name = renamed
            print(f"gds: {path}: {name} renamed {renamed}")
        path = os.path.join(os.path.dirname(os.path.abspath(out_file)), f"{macros[0]}.renamed.gds")
        source.write(path)
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, merge)
    used += 1

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit("gds: no layout for " + " ".join(empty))

# OUTPUT
save = kdb.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: {out_file} with {len(placed)} cells from {used} files")
