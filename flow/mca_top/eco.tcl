source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/antennas.tcl
set ::clock_tree_built 1
load_stage route
read_modes
set_dont_use [concat $dont_use $repair_dont_use]
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

set block [ord::get_db_block]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The router's wires, once extracted, are faster than the placement estimates that the
# tree was padded on: the trunk by about 0.25 ns. Both padding chains are set again on
# the extracted wires, and the rest of the design is repaired on them after.
proc route_edits {label} {
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_BUILD)/eco_drc.rpt -droute_time_limit 1800 -verbose 1
    read_extraction $::env(FLOW_BUILD)/eco_$label.spef
    report_slack $label
}

# Clock cells may be moved, sized and padded again until they are held once more.
proc free_clock_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_* [$inst getName]]} {
            lappend names [$inst getName]
            $inst setPlacementStatus PLACED
        }
    }
    unset_dont_touch $names
    return $names
}

# EXTRACTED CLOCK
read_extraction $::env(FLOW_BUILD)/eco_routed.spef
report_slack "routed"
write_clock_report $::env(FLOW_BUILD)/eco_routed_clock.rpt

# GATED BRANCHES
remove_fillers
global_route -start_incremental
set top_mean [mean [top_arrivals clk]]
foreach gate [clock_gates clk] {
    set arrivals [gate_arrivals $gate]
    set gain [raise_gate $gate $arrivals $top_mean]
    puts [format "gate %s: %d registers %+.3f to %+.3f ns from the mean, raised %.3f ns" $gate [llength $arrivals] \
        [expr {[tcl::mathfunc::min {*}$arrivals] - $top_mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $top_mean}] $gain]
}
route_edits gates
write_clock_report $::env(FLOW_BUILD)/eco_gates_clock.rpt

# PADDING
# Each round sets both chains from the extracted wires and routes the change. A padding
# cell adds less on extracted wires than on the estimates that size the change, so the
# rounds go on until both are within the tolerance.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pad_place [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [expr {[um [$port_box yMax]] + 15.0}]]
for {set round 1} {$round <= $pad_rounds} {incr round} {
    set branch_delay [expr {$branch_target - [mean [branch_arrivals]]}]
    set top_delay [expr {[window_center] - [mean [top_span clk]]}]
    puts [format "round %d: branches %+.3f ns and top registers %+.3f ns from their targets" \
        $round [expr {-$branch_delay}] [expr {-$top_delay}]]
    if {abs($branch_delay) <= $pad_tolerance && abs($top_delay) <= $pad_tolerance} {
        break
    }
    remove_fillers
    global_route -start_incremental
    set clock_cells [free_clock_cells]
    set branch_net [[[[$block findInst clock_root_0] findITerm X] getNet] getName]
    set top_root [lsearch -inline -glob $clock_cells clock_top_root*]
    set top_net [[[[$block findInst $top_root] findITerm X] getNet] getName]
    if {abs($branch_delay) > $pad_tolerance} {
        pad_by $branch_net branch $pad_place $branch_delay branch_arrivals
    }
    if {abs($top_delay) > $pad_tolerance} {
        pad_by $top_net top $pad_place $top_delay {top_span clk}
    }
    puts "trunk and padding cells: [hold_clock_cells]"
    check_placement -verbose
    route_edits padded_$round
}
write_clock_report $::env(FLOW_BUILD)/eco_padded_clock.rpt

# FINE TRIM
# The common chain sets the branches, and the top's own chain its registers after it.
for {set round 1} {$round <= $trim_rounds + 1} {incr round} {
    set branch_error [expr {[mean [branch_arrivals]] - $branch_target}]
    set top_error [expr {[mean [top_span clk]] - [window_center]}]
    puts [format "trim %d: branches %+.3f ns and top registers %+.3f ns from their targets" $round $branch_error $top_error]
    if {$round > $trim_rounds || (abs($branch_error) <= $trim_tolerance && abs($top_error) <= $trim_tolerance)} {
        break
    }
    remove_fillers
    global_route -start_incremental
    free_clock_cells
    set changes 0
    if {abs($branch_error) > $trim_tolerance} {
        incr changes [trim_chain [clock_pads common] branch_arrivals $branch_target $trim_cells]
    }
    set top_chain [clock_pads top]
    foreach inst [$block getInsts] {
        if {[string match clock_top_root* [$inst getName]]} {
            lappend top_chain [$inst getName]
        }
    }
    incr changes [trim_chain $top_chain {top_span clk} [window_center] $trim_cells]
    puts "trunk and padding cells: [hold_clock_cells]"
    if {!$changes} {
        global_route -end_incremental
        break
    }
    check_placement -verbose
    route_edits trimmed_$round
}
write_clock_report $::env(FLOW_BUILD)/eco_trimmed_clock.rpt

# REPAIR
# Hold margins stay as in the earlier stages; setup is repaired to a small margin only,
# since the wires are now extracted. Decaps go in only before this last route.
source $::env(FLOW_COMMON)/spares.tcl
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05

# The flat run resolves the mean arrival to a register of its own, which at the fast
# corner lay 0.1 ns later than the one that the top's timing takes, and chain 8's output
# missed hold there by 3 ps in release 1.2's first run. The chain outputs of clk are
# repaired against a hold 0.2 ns past the mean edge here; the constraints keep theirs.
set_output_delay {*}$::main -min -0.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
repair_timing -hold -hold_margin 0.1
read_constraints
repair_timing -setup -setup_margin 0.05
puts "partition pin diodes after repair: [protect_partition_pins sg13g2_antennanp $diode_reach]"
global_connect
detailed_placement
check_placement -verbose
set decaps [place_decaps {sg13g2_decap_8 sg13g2_decap_4} {sg13g2_fill_2 sg13g2_fill_1}]
puts "decaps: $decaps"
global_connect
route_edits repaired
set antenna_violations [check_antennas -report_file $::env(FLOW_BUILD)/eco_antenna.rpt]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
require [check_macros] "illegal macro placement"
require {[spare_counts] eq [planned_spares $spare_islands]} "spares [spare_counts] differ from the plan"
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
write_clock_report $::env(FLOW_BUILD)/final_clock.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_worst_paths 20
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3
