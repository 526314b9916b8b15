# CLOCK
source constraints/period.tcl
create_clock -name clk -period $::clk_period_ns [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The top's branch reaches the clock port 3.9 ns after the block pin, 3.8 early and 4.0 late.
set_clock_latency -source -early 3.8 [get_clocks clk]
set_clock_latency -source -late 4.0 [get_clocks clk]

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
# Functional mode takes the resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# antenna stream, west edge
set_input_delay {*}$outside -max 5.5 [get_ports {ant_valid ant_iq[*] ant_tag[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ant_valid ant_iq[*] ant_tag[*]}]
set_output_delay {*}$outside -max 5.8 [get_ports ant_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ant_ready]

# taps to the combiner and masks back
set_output_delay {*}$outside -max 5.4 [get_ports {tap_valid tap_floor tap_power[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {tap_valid tap_floor tap_power[*]}]
set_input_delay {*}$outside -max 3.9 [get_ports {mask_valid mask_keep}]
set_input_delay {*}$outside -min 0.0 [get_ports {mask_valid mask_keep}]

# commands and status
set_input_delay {*}$outside -max 4.0 [get_ports {cmd_valid cmd_op[*] cmd_cell_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_valid cmd_op[*] cmd_cell_id[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports {sts_busy sts_captured sts_tag[*] sts_short sts_long}]
set_output_delay {*}$outside -min 0.0 [get_ports {sts_busy sts_captured sts_tag[*] sts_short sts_long}]

# reset
# The top's reset register releases on a clock edge, so the release is timed here as a
# one-cycle path by the recovery and removal checks.
set_input_delay {*}$outside -max 4.7 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 6.1 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
