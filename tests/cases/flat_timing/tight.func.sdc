# The top's functional constraints with 9 ns of setup uncertainty on clk, which no
# partition port path can meet.
source constraints/mca_top.func.sdc
set_clock_uncertainty -setup 9.0 [get_clocks clk]
