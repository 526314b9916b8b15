kind = "block"
kit = "ihp-sg13g2"
cells = 55000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORT BUDGETS
[[timing.port]]
name = ["ant*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
# At most 2,700 cycles a cell, measured on symbols that each carry all 24 tracked cells.
[[goal]]
figure = "bench_cell_cycles"
max = 2700

[[goal]]
figure = "bench_symbol_cells"
min = 24

# OUTLINE
# The partition column's height, 4,966.9 um, with the top's column widened to hold its 24
# slots' cells and four profile SRAMs at the column fill of the 12-cell top: at most
# 2,365.6 um wide.
[[goal]]
figure = "die_area_um2"
max = 11750000
