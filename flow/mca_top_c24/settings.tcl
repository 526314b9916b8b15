# FLOORPLAN
# The column holds 24 slots' cells and four profile SRAMs at the column fill of mca_top.
set column_width 700.0
