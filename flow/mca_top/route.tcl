source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/antennas.tcl
source $::env(FLOW_COMMON)/spares.tcl
set ::clock_tree_built 1
load_stage cts
read_modes
set_dont_use [concat $dont_use $repair_dont_use]

proc estimate_global_routes {} {
    estimate_parasitics -global_routing
    read_constraints
}

# ROUTING LAYERS
# Signals go up to TopMetal1, and TopMetal2 carries the supply alone. Metal2 and Metal3
# keep room for pin access, which speeds up detailed routing.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# PARTITION PIN ANTENNAS
puts "partition pin diodes: [protect_partition_pins sg13g2_antennanp $diode_reach]"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
global_route -congestion_report_file $::env(FLOW_BUILD)/congestion.rpt
estimate_global_routes
report_slack "global route"

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.2
puts "partition pin diodes after repair: [protect_partition_pins sg13g2_antennanp $diode_reach]"
global_connect
detailed_placement
check_placement -verbose
global_route
estimate_global_routes
report_slack "repaired"

# ANTENNAS
# Diodes load the nets they protect, so setup is repaired once more.
repair_antennas sg13g2_antennanp -ratio_margin 30
repair_timing -setup -setup_margin 0.2
global_connect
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

# LAST KNOTS
# A route that ends with a few violations gets one more pass. The nets that the report
# names lose their wires and are routed first, so they take their tracks before their
# neighbours do; the antenna cure at the end of the route then runs as well.
set knots [router_violations $::env(FLOW_BUILD)/route_knots.rpt]
if {$knots > 0} {
    set names [violation_nets $::env(FLOW_BUILD)/route_knots.rpt]
    puts "router violations $knots on [llength $names] nets, routed again first: $names"
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -first_nets $names -output_drc $::env(FLOW_BUILD)/route_drc.rpt -droute_time_limit 3600 -verbose 1
}
set antenna_violations [check_antennas -report_file $::env(FLOW_BUILD)/antenna.rpt]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
require [check_macros] "illegal macro placement"
require {[spare_counts] eq [planned_spares $spare_islands]} "spares [spare_counts] differ from the plan"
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
