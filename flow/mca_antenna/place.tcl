source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/spares.tcl
load_stage pdn

# SETTINGS
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.65

# SCAN CHAINS
stitch_scan_chains sg13g2_sdf* scan_in scan_out 2 20.0

# SPARE CELLS
# Islands in 50 um bins that placed cells fill to 30% or more, 12 um clear of the SRAMs
# as their halo is.
set spare_islands 9
puts "spare islands: [place_spares $spare_islands 50.0 0.3 12.0 {}]"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# CHECKS
check_placement -verbose
require [check_macros] "illegal macro placement"
require {[spare_counts] eq [planned_spares $spare_islands]} "spares [spare_counts] differ from the plan"
report_spares placed
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set setup_faults [setup_faults]
require {$setup_faults eq ""} "constraints leave endpoints open: $setup_faults"

# REPORTS
with_output_to_variable area {
    report_design_area
}
set report [open $::env(FLOW_BUILD)/place.rpt w]
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold %.3f" [sta::worst_slack -min]]
puts $report [string trim $area]
close $report
report_worst_paths 20
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_tns
report_wns
save_stage place
