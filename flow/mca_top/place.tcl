source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_chains.tcl
source $::env(FLOW_COMMON)/spares.tcl
load_stage pdn

set block [ord::get_db_block]
set report $::env(FLOW_BUILD)/place.rpt

# SETTINGS
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PORT BUFFERS
# Each port gets a buffer beside its pin. Those of the streams stand in the west strip,
# between the pin and the partition pin level with it.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains 8 and 9 take the flops on clk and chain 10 those on ring_clk, stitched by
# location once the flops have their places.
stitch_clock_chains clk {8 9}
stitch_clock_chains ring_clk {10}

# SPARE CELLS
# Islands in 50 um bins of the logic column that placed cells fill to 30% or more,
# clear of the SRAM halos. The partitions' column, the gap east of it where the clock
# trunk runs, and the clock entry by the clock pin, where the trunk's first run and the
# common chain stand, are left out.
set dbu [$block getDbUnitsPerMicron]
set partition_right 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        set partition_right [expr {max($partition_right, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set column_left [expr {$partition_right + $column_gap}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set clock_x [expr {[[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMax] / double($dbu)}]
set avoid [list [list 0 0 $column_left $die_top] [list $column_left 0 [expr {$clock_x + 30.0}] 40.0]]
puts "spare islands: [place_spares $spare_islands 50.0 0.3 $macro_halo $avoid]"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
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

# TIMING AT THE SLOW CORNER
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set summary [format "wns %.3f ns, tns %.3f ns, hold %.3f ns, cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $worst $total $hold $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary

set out [open $report w]
puts $out $summary
close $out
report_worst_paths 20
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage place
