# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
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
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes both resets from their pins, around the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# Every port gets 40% of its clock's shift period outside the block.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# main clock ports: streams, results and chains 0 to 9
set main_inputs [get_ports {ant*_valid ant*_iq[*] ant*_tag[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set main_outputs [get_ports {ant*_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$main -max 16.0 $main_inputs
set_input_delay {*}$main -min 0.0 $main_inputs
set_output_delay {*}$main -max 16.0 $main_outputs
set_output_delay {*}$main -min 0.0 $main_outputs

# ring clock ports: register ring and chain 10
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[10]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[10]}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# ASYNCHRONOUS RESETS
# In test mode both resets reach the flops straight from their pins. They stay quiet
# while the chains shift, so they are bounded rather than timed against a clock.
# The input delays start each bound at the pin at time zero, without the clock's
# insertion delay, which a reference register would add to every such path.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Every chain stays within one clock. What still crosses between the domains in shift
# is bounded by one shift period and has no hold check, as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
