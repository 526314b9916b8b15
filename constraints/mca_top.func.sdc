# CLOCKS
source constraints/period.tcl
create_clock -name clk -period $::clk_period_ns [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# MODE
# Functional mode keeps the scan muxes and clock gates on their data path.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes both resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# The west and east neighbours clock their registers in the same insertion window as
# this block, so their budgets count from this block's mean arrival. A neighbour may
# clock up to 0.5 ns after that mean (5.1 ns against about 4.6 ns at the slow corner), so
# outputs hold their data 0.5 ns longer than the mean edge. The flat timing check sets
# neighbour_latency to time these two edges against a virtual clock at the neighbours'
# own latency instead, and then needs no such margin.
set edge $main
set edge_hold -0.5
if {[info exists ::neighbour_latency]} {
    create_clock -name neighbour -period $::clk_period_ns
    set_clock_latency $::neighbour_latency [get_clocks neighbour]
    set_clock_uncertainty -setup 0.3 [get_clocks neighbour]
    set_clock_uncertainty -hold 0.05 [get_clocks neighbour]
    set edge {-clock neighbour}
    set edge_hold 0.0
}

# antenna streams, west edge
set_input_delay {*}$edge -max 4.0 [get_ports {ant*_valid ant*_iq[*] ant*_tag[*]}]
set_input_delay {*}$edge -min 0.0 [get_ports {ant*_valid ant*_iq[*] ant*_tag[*]}]
set_output_delay {*}$edge -max 4.0 [get_ports {ant*_ready}]
set_output_delay {*}$edge -min $edge_hold [get_ports {ant*_ready}]

# results, east edge
set_input_delay {*}$edge -max 5.5 [get_ports res_ready]
set_input_delay {*}$edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$edge -max 5.5 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$edge -min $edge_hold [get_ports {res_valid res_data[*]}]

# register ring, north edge
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, south edge: chains 0 to 9 run on clk and chain 10 on ring_clk
set_input_delay {*}$main -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$main -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$ring -max 16.0 [get_ports {scan_in[10]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[10]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[10]}]

# ASYNCHRONOUS RESETS
# Both resets assert without a clock and are released through a synchronizer in their
# own domain. Assertion must reach every reset pin within one period of clk; hold has no
# meaning for an input that no clock launches.
# The input delays start each bound at the pin at time zero, without the clock's
# insertion delay, which a reference register would add to every such path.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay $::clk_period_ns -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Configuration and status cross by four-phase hand-overs: the data is held while its
# request passes two synchronizer stages, so the data only needs to arrive within one
# period of clk, the faster clock. Hold is checked by the hand-over, not by the timer.
set_max_delay $::clk_period_ns -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $::clk_period_ns -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
