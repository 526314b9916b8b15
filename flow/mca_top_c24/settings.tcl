# FLOORPLAN
# The column holds 24 slots' cells and four profile SRAMs at the column fill of mca_top.
set column_width 700.0
# The extensions' read registers, their hold cells and diodes stand between each bank
# and its extension, so the gap leaves ten rows clear of the halos.
set extension_gap 60.0
