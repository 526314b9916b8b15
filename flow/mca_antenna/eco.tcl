source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/mca_antenna/timing.tcl
source flow/mca_antenna/route_checks.tcl
source $::env(FLOW_COMMON)/spares.tcl
set ::clock_tree_built 1
load_stage route
set spares [spare_counts]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# EXTRACTED TIMING
# Global routes foretell the extracted wires of the port and reset paths 0.1 to 0.2 ns
# too fast, and these paths lie between a setup and a hold limit that leave little room.
# They are repaired once more on the extracted wires of the routed partition.
read_extraction $::env(FLOW_BUILD)/eco_before.spef
report_slack "routed"

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement -verbose

# DECAPS
set decaps [place_decaps {sg13g2_decap_8 sg13g2_decap_4} {sg13g2_fill_2 sg13g2_fill_1}]
puts "decaps: $decaps"
global_connect
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_BUILD)/eco_drc.rpt -droute_time_limit 1800 -verbose 1
set antenna_violations [check_antennas -report_file $::env(FLOW_BUILD)/eco_antenna.rpt]

# FILL
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# CHECKS
require [check_macros] "illegal macro placement"
require {[spare_counts] eq $spares} "spares changed from $spares to [spare_counts]"
report_spares kept
set report [open $::env(FLOW_BUILD)/final_cells.rpt w]
puts $report "spares [spare_counts]"
puts $report "decaps $decaps"
close $report
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set router_violations [router_violations $::env(FLOW_BUILD)/eco_check.rpt]
puts "router violations: $router_violations, antenna violations: $antenna_violations"

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v
require {$router_violations == 0} "$router_violations router violations are left"
require {$antenna_violations == 0} "$antenna_violations antenna violations are left"

# REPORTS
read_extraction $::env(FLOW_BUILD)/final.spef
report_slack "extracted"
write_timing_report $::env(FLOW_BUILD)/final.rpt $router_violations $antenna_violations
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_worst_paths 20
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3
