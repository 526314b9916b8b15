# FLOORPLAN
# The column holds 24 slots' cells and four profile SRAMs at the column fill of mca_top.
set column_width 700.0
# The extensions' read registers, their hold cells and diodes stand between each bank
# and its extension, so the gap leaves ten rows clear of the halos.
set extension_gap 60.0

# UNIT REGIONS
# The main reset synchronizer stands at mid-height, where the column's clock tree reaches
# it with the other registers and its reset tree is shortest to the north and south
# partitions. By the clock pin it took the clock 0.17 ns before every other register.
# The result port registers and their skid buffer stand at the east end of that band,
# by the result pins. Left to the placer they sat 500 to 900 um south of the pins, and
# the wire on each Q took the setup of res_data in flat timing below zero.
set south_units {}
set middle_units {u_main_reset.*}
set east_units {u_results.res_* u_results.skid_* u_results.output_last*}
