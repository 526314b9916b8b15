# CLOCKS
# The block's clock pin is the reference at 0, and its views carry the insertion in
# their arcs. The block's clock must be propagated: an ideal clock takes the views' clock
# tree path off every arc. The neighbours' registers are clocked at their own latency.
source constraints/period.tcl
create_clock -name clk -period $::clk_period_ns [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name neighbour -period $::clk_period_ns [get_ports neighbour_clk]
set_clock_latency $::neighbour_latency [get_clocks neighbour]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
# Cell delays only. The views' setup and hold arcs already hold the block's own derate,
# and a check arc takes no cell derate. The views' clock-to-output arcs hold none and
# take it here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# NEIGHBOUR SHARE
# The port budgets of the top's functional constraints, set on the neighbour registers'
# pins that face the block: the time that the neighbour spends on its side of each port.
# The timer has no annotated net delays, and delays at these pins give each port the
# arrival and required time of the flat run. The register still drives or loads the pin,
# while its own clock-to-output, setup and hold give way to these delays.
set west_launch [get_pins {west_ant*_valid/Q west_ant*_iq_*/Q west_ant*_tag_*/Q}]
set west_capture [get_pins {west_ant*_ready/D}]
set east_launch [get_pins {east_res_ready/Q}]
set east_capture [get_pins {east_res_valid/D east_res_data_*/D}]

set_input_delay -clock neighbour -max 4.0 $west_launch
set_input_delay -clock neighbour -min 0.0 $west_launch
set_output_delay -clock neighbour -max 4.0 $west_capture
set_output_delay -clock neighbour -min 0.0 $west_capture

set_input_delay -clock neighbour -max 5.5 $east_launch
set_input_delay -clock neighbour -min 0.0 $east_launch
set_output_delay -clock neighbour -max 5.5 $east_capture
set_output_delay -clock neighbour -min 0.0 $east_capture

# LOAD
# The load that the top's constraints put outside every output port, as wire on the
# nets. The views count the block's own wire to the port as the pin's capacitance, and
# the neighbour's D pin adds its own.
set_load 0.020 [get_nets {ant*_ready res_valid res_data[*]}]
