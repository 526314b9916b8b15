# MAIN CLOCK
# The period of clk in ns. A session that times another speed grade sets ::clk_period_ns
# before it reads the constraints.
if {![info exists ::clk_period_ns]} {
    set ::clk_period_ns 9.0
}
