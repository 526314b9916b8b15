source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/mca_antenna/timing.tcl
source flow/mca_antenna/route_checks.tcl
source $::env(FLOW_COMMON)/spares.tcl
set ::clock_tree_built 1
load_stage cts
set spares [spare_counts]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

proc estimate_global_routes {} {
    estimate_parasitics -global_routing
    read_constraints
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, as the top expects of the partition. Metal2 and
# Metal3 keep room for pin access, which speeds up detailed routing.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $::env(FLOW_BUILD)/congestion.rpt
estimate_global_routes
report_slack "global route"

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.2
detailed_placement
check_placement -verbose
global_route
estimate_global_routes
report_slack "repaired"

# ANTENNAS
# Diodes load the nets they protect, so setup is repaired once more.
repair_antennas sg13g2_antennanp -ratio_margin 30
repair_timing -setup -setup_margin 0.2
detailed_placement
check_placement -verbose
global_route
estimate_global_routes
report_slack "antennas"

# The router is started only from a global route that is close to timing.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
require {$setup > -0.1 && $hold > -0.05} [format "global route misses timing: setup %.3f, hold %.3f" $setup $hold]

# DETAILED ROUTE
# The time limit ends a route that does not converge.
detailed_route -output_drc $::env(FLOW_BUILD)/route_drc.rpt -droute_time_limit 3600 -verbose 1
set antenna_violations [check_antennas -report_file $::env(FLOW_BUILD)/antenna.rpt]

# FILL
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# CHECKS
require [check_macros] "illegal macro placement"
require {[spare_counts] eq $spares} "spares changed from $spares to [spare_counts]"
report_spares kept
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set router_violations [router_violations $::env(FLOW_BUILD)/route_check.rpt]
puts "router violations: $router_violations, antenna violations: $antenna_violations"

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage route
require {$router_violations == 0} "$router_violations router violations are left"
require {$antenna_violations == 0} "$antenna_violations antenna violations are left"

# REPORTS
read_extraction $::env(FLOW_BUILD)/route.spef
report_slack "extracted"
write_timing_report $::env(FLOW_BUILD)/route.rpt $router_violations $antenna_violations
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_worst_paths 20
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3
