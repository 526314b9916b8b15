source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock.tcl
source $::env(FLOW_COMMON)/spares.tcl
set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
read_modes
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGE
# The status hand-over's data registers leave the main reset. Their reset pins go to a
# logic 1, the output of spare cells whose inputs are all tied low.
set eco_registers {^u_cdc\.status_(events|symbols)\[[0-9]+\]\$_DFF}
set eco_register_count 14
set eco_high_kinds {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1}
set eco_loads_most 7
set eco_net_prefix u_cdc.status_hold_high_

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $eco_registers $name] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend registers $inst
    }
}
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
require {[llength $registers] == $eco_register_count} \
    "[llength $registers] registers match $eco_registers, not $eco_register_count"
foreach inst $registers {
    set net [[$inst findITerm RESET_B] getNet]
    require {$net ne "NULL" && [driver_master $net] ni [list "" $spare_tie]} "[$inst getName] has no reset net"
}

# FREE SPARES
# A spare is free while its output is open. Its output is 1 when each input is on a tie
# net and the kind gives 1 for inputs at 0.
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || $master ni $eco_high_kinds} {
        continue
    }
    if {[[output_iterm $inst] getNet] ne "NULL"} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [driver_master $net] ne $spare_tie} {
                set tied 0
            }
        }
    }
    if {$tied} {
        lappend candidates $inst
    }
}
puts "free spares with a high output: [llength $candidates]"

# CHOICE
# The registers go in groups of at most eco_loads_most, in order along the column they
# stand in, and each group takes the free spare nearest to its centre.
set registers [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
}}} $registers]
set groups {}
for {set first 0} {$first < [llength $registers]} {incr first $eco_loads_most} {
    lappend groups [lrange $registers $first [expr {$first + $eco_loads_most - 1}]]
}
set taken {}
set chosen {}
foreach group $groups {
    set x 0
    set y 0
    foreach inst $group {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx / [llength $group]}]
        set y [expr {$y + $cy / [llength $group]}]
    }
    set best ""
    foreach inst $candidates {
        if {[$inst getName] in $taken} {
            continue
        }
        set gap [distance [center $inst] [list $x $y]]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    require {$best ne ""} "no free spare with a high output is left"
    lappend taken [$best getName]
    lappend chosen $best
}

# RECONNECTION
global_route -start_incremental
set touched {}
set report [open $::env(FLOW_BUILD)/eco_spares.rpt w]
set index 0
foreach group $groups spare $chosen {
    set high [odb::dbNet_create $block $eco_net_prefix$index]
    incr index
    set held [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    [output_iterm $spare] connect $high
    $spare setDoNotTouch $held
    lappend touched [$high getName]
    lassign [center $spare] sx sy
    puts $report [format "spare %s %s at %.1f %.1f drives %s" [$spare getName] [[$spare getMaster] getName] \
        [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [$high getName]]
    foreach inst $group {
        set iterm [$inst findITerm RESET_B]
        set old [$iterm getNet]
        lappend touched [$old getName]
        $iterm disconnect
        $iterm connect $high
        puts $report "register [$inst getName] RESET_B: [$old getName] -> [$high getName]"
    }
}
close $report
set touched [lsort -unique $touched]

# ROUTING
# Only the touched nets lose their wires. Cells, fill and decaps stay where they are.
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [llength $touched] ([join $touched {, }])"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_BUILD)/spare_eco_drc.rpt -droute_time_limit 1800 -verbose 1
set antenna_violations [check_antennas -report_file $::env(FLOW_BUILD)/spare_eco_antenna.rpt]

# CHECKS
require [check_macros] "illegal macro placement"
require {[spare_counts] eq [planned_spares $spare_islands]} "spares [spare_counts] differ from the plan"
report_spares kept
set stream [open [file dirname $::env(ECO_BASE_DB)]/final_cells.rpt]
set base_cells [read $stream]
close $stream
require {[regexp -line {^decaps .*$} $base_cells decap_line]} "the base's final_cells.rpt has no decaps line"
set report [open $::env(FLOW_BUILD)/final_cells.rpt w]
puts $report "spares [spare_counts]"
puts $report $decap_line
puts $report "spares used [llength $chosen]"
close $report
set router_violations [router_violations $::env(FLOW_BUILD)/spare_eco_check.rpt]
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
foreach corner {slow fast shift_slow shift_fast} {
    require {[sta::worst_slack -max -corner $corner] >= 0 && [sta::worst_slack -min -corner $corner] >= 0} \
        "timing is missed at the $corner corner"
}
