kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORT DRIVE AND LOAD
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# OUTLINE
# Frozen with the RTL: 1,569.6 x 1,213.4 um, the rectangle of about 1.3:1 that the
# 52% starting utilization gives.
[[goal]]
figure = "die_area_um2"
max = 1905000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
