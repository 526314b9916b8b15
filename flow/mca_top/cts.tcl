source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock.tcl
source $::env(FLOW_COMMON)/spares.tcl
load_stage place
read_modes
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PORT BUFFERS
# Every switching port must meet a buffer before any logic, and repair would take some
# of them out. Those that placement put at the signal ports stay as they are.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch $port_buffers
puts "port buffers held: [llength $port_buffers]"

# CLOCK SINKS BY KIND
# The partitions get a trunk of their own. The SRAMs are taken off the clock while the
# tree is built, because the tree builder would give them a macro tree that is clocked
# well before the registers.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match RM_IHPSG13_* [$master getName]]} {
        lappend sram_pins $iterm
    } elseif {[$master isBlock]} {
        lappend partition_pins $iterm
    }
}
require {[llength $partition_pins] == 4} "expected four partition clock pins on clk, found [llength $partition_pins]"
foreach iterm [concat $partition_pins $sram_pins] {
    $iterm disconnect
}

# TOP CLOCK TREES
# Both clocks get their trees from their pins. Buffers of every size keep the top's
# tree short, so that padding can bring it to the partitions.
# The leaves aim at 130 ps at the slow corner, as in the partition, in place of the
# libraries' 84 ps. Here the small gated groups bound the leaves more than the slew
# does, so the gain is smaller: 909 leaves for 5,378 sinks in place of 938, and a tree
# 0.2 ns shorter.
set leaf_slew 0.13
clock_tree_synthesis -sink_clustering_size $leaf_size -max_skew $tree_skew -buf_list $tree_cells \
    -max_slew $leaf_slew
set_dont_use $repair_dont_use

# A leaf net drives registers alone.
proc leaf_nets {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        set registers 0
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            } else {
                incr sinks
                if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
                    incr registers
                }
            }
        }
        if {$driven && $registers > 0 && $registers == $sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Whether a clock net hangs on the port through buffers alone, with no clock gate on the
# way.
proc ungated_from {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Each SRAM pin joins the nearest leaf net of clk that has room and no clock gate above
# it, since the RTL clocks the SRAMs free.
set leaves {}
foreach net [leaf_nets $block] {
    if {[ungated_from $net clk]} {
        lappend leaves $net
    }
}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 0
    foreach net $leaves {
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} {
                continue
            }
            lassign [[$sink getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    require {$best ne "NULL"} "no leaf net has room for [[$iterm getInst] getName]"
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
}
set top_root_pins {}
foreach iterm [$clock_net getITerms] {
    lappend top_root_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# TRUNK GEOMETRY
# The four partition clock pins are level with their partitions' middles. The trunk
# splits at the mean of the four and again between each pair, so that every branch has
# the same length and the same buffers.
set pin_ys {}
foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found x y
    dict set pin_ys [[$iterm getInst] getName] [um $y]
    set pin_x [um $x]
}
set partition_right 0
foreach iterm $partition_pins {
    set partition_right [expr {max($partition_right, [um [[[$iterm getInst] getBBox] xMax]])}]
}
set trunk_x [expr {$partition_right + $macro_halo + $trunk_offset}]
set names [partition_names]
set center_y [mean [dict values $pin_ys]]
set pairs [lsort -real -index 1 [lmap name $names {list $name [dict get $pin_ys $name]}]]
set south_y [expr {([lindex $pairs 0 1] + [lindex $pairs 1 1]) / 2.0}]
set north_y [expr {([lindex $pairs 2 1] + [lindex $pairs 3 1]) / 2.0}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMax]]
puts [format "trunk at x %.2f um, splits at y %.2f, %.2f and %.2f um" $trunk_x $south_y $center_y $north_y]

# A run of trunk buffers along a path of corner points, one every trunk step or less,
# the last at the path's end. With lead, the first stands at the path's start too.
proc lay_run {name net points lead} {
    global trunk_step trunk_cell db block
    set length 0.0
    set segments {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend segments [list $x0 $y0 $x1 $y1 $length $span]
        set length [expr {$length + $span}]
    }
    set count [expr {max(1, int(ceil($length / $trunk_step - 0.01)))}]
    set places {}
    for {set i [expr {$lead ? 0 : 1}]} {$i <= $count} {incr i} {
        set at [expr {$length * $i / $count}]
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1 start span
            if {$at <= $start + $span + 1e-6} {
                set share [expr {$span > 0 ? ($at - $start) / $span : 0.0}]
                lappend places [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
                break
            }
        }
    }
    set master [$db findMaster $trunk_cell]
    set index 0
    foreach place $places {
        lassign $place x y
        set inst [odb::dbInst_create $block $master "clock_${name}_$index"]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "clock_${name}_out_$index"]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        incr index
    }
    return $net
}

# PARTITION TRUNK
set root_net [lay_run root $clock_net [list [list $port_x $port_y] [list $trunk_x $port_y] [list $trunk_x $center_y]] 1]
set north_net [lay_run north $root_net [list [list $trunk_x $center_y] [list $trunk_x $north_y]] 0]
set south_net [lay_run south $root_net [list [list $trunk_x $center_y] [list $trunk_x $south_y]] 0]
foreach name $names {
    set y [dict get $pin_ys $name]
    set split [expr {$y > $center_y ? $north_net : $south_net}]
    set split_y [expr {$y > $center_y ? $north_y : $south_y}]
    set end_x [expr {$pin_x + 0.5 * ($trunk_x - $pin_x)}]
    set branch [lay_run $name $split [list [list $trunk_x $split_y] [list $trunk_x $y] [list $end_x $y]] 0]
    [[$block findInst $name] findITerm clk] connect $branch
}
detailed_placement

# PADDING
# Most of the delay goes ahead of the point where the partitions' trunk and the top's
# tree part, so that the launch and capture clocks of every path share it and
# reconvergence removes its OCV. The branches are then padded to their target. The top's
# registers spread over about 0.3 ns with a late tail behind the clock gates, so their
# chain centers that spread in the insertion window rather than setting their mean on
# the partitions' sinks, which left the latest 0.11 ns inside the window's end. The top's
# chain starts with a cell that parts the tree's roots from the trunk.
set ::clock_tree_built 1
read_constraints
set pad_place [list $port_x [expr {$port_y + 15.0}]]
set common_loads [lmap iterm [$clock_net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
insert_buffer -buffer_cell $pad_cell -load_pins $common_loads -location $pad_place \
    -buffer_name clock_common_root -net_name clock_common_root
set common_net [[[[$block findInst clock_root_0] findITerm A] getNet] getName]
estimate_parasitics -placement
pad_by $common_net common $pad_place \
    [expr {$branch_target - $branch_reserve - [mean [branch_arrivals]]}] branch_arrivals
pad_by [[[[$block findInst clock_root_0] findITerm X] getNet] getName] branch $pad_place \
    [expr {$branch_target - [mean [branch_arrivals]]}] branch_arrivals

insert_buffer -buffer_cell $pad_cell -load_pins $top_root_pins -location $pad_place \
    -buffer_name clock_top_root -net_name clock_top_root
set top_net [[[[$block findInst [lindex [split [lindex $top_root_pins 0] /] 0]] findITerm A] getNet] getName]
estimate_parasitics -placement
pad_by $top_net top $pad_place [expr {[window_center] - [mean [top_span clk]]}] {top_span clk}
puts "trunk and padding cells: [hold_clock_cells]"

# RESET TREES
# Placement drove each reset from its test mux through a chain of buffers about 100 um
# apart, 1.3 ns a millimetre, too slow for the 10 ns bound of shift mode across the die.
# These trees are taken out and built again before timing repair.
set test_mode_net [[$block findBTerm test_mode] getNet]
set reset_buffers {}
foreach iterm [$test_mode_net getITerms] {
    set mux [$iterm getInst]
    if {![string match sg13g2_mux* [[$mux getMaster] getName]]} {
        continue
    }
    set nets [list [[$mux findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isOutputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]] &&
                ![string match clock_* [$cell getName]]} {
                lappend reset_buffers [$cell getName]
                lappend nets [[$cell findITerm X] getNet]
            }
        }
    }
}
puts "reset tree buffers taken out: [llength $reset_buffers]"
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# The constraints are read again, because port budgets count from the mean clock arrival
# that the tree has now set.
read_constraints
estimate_parasitics -placement
report_slack "clock tree"
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.2
detailed_placement
estimate_parasitics -placement
report_slack "repaired"

# CHECKS
check_placement -verbose
require [check_macros] "illegal macro placement"
require {[spare_counts] eq [planned_spares $spare_islands]} "spares [spare_counts] differ from the plan"
report_spares kept

set fanout 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
    }
}
require {$fanout <= 8} "a clock net drives $fanout pins"

# REPORTS
write_clock_report $::env(FLOW_BUILD)/cts_clock.rpt
set report [open $::env(FLOW_BUILD)/cts.rpt w]
foreach corner {slow fast shift_slow shift_fast} {
    puts $report [format "%s wns %.3f" $corner [sta::worst_slack -max -corner $corner]]
    puts $report [format "%s tns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "%s hold %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
puts $report "clock fanout $fanout"
close $report
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_worst_paths 20
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3
save_stage cts
