source [file dirname [info script]]/flat_load.tcl
source [file dirname [info script]]/../common/spares.tcl

# Pins and ports on a pin's net, the pin itself left out.
proc net_neighbours {object} {
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        return {}
    }
    set name [get_full_name $object]
    set neighbours {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_full_name $pin] ne $name} {
            lappend neighbours $pin
        }
    }
    return [concat $neighbours [get_ports -quiet -of_objects $net]]
}

# SPARE CELLS
# A spare is found by its name as the spare script writes it, the master of its kind in
# the island mix, every input on a tie of its own island and an output that nothing else
# is on (a tie's output may reach its island's spares alone). A spare that a metal-only
# change has taken fails the last two and is timed as any other cell.
set spare_masters [dict create tie $spare_tie]
foreach {kind cell count} $spare_mix {
    dict set spare_masters $kind $cell
}
set spare_outputs [dict create]
set spares_free 0
set spares_taken 0
foreach cell [get_cells -quiet -hierarchical spare_*] {
    set name [get_full_name $cell]
    if {![regexp {^(.*/)?spare_(\d+)_([a-z0-9]+)_\d+$} $name -> scope island kind]} {
        continue
    }
    if {![dict exists $spare_masters $kind] || [get_property $cell ref_name] ne [dict get $spare_masters $kind]} {
        incr spares_taken
        continue
    }
    set free 1
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set neighbours [net_neighbours $pin]
        if {[get_property $pin direction] eq "input"} {
            set drivers [lsearch -all -inline -glob [lmap neighbour $neighbours {
                list [get_property $neighbour direction] [get_full_name $neighbour]}] {output *}]
            if {[llength $drivers] != 1 || ![string match "${scope}spare_${island}_tie_*" [lindex $drivers 0 1]]} {
                set free 0
            }
            continue
        }
        lappend outputs [get_full_name $pin]
        foreach neighbour $neighbours {
            if {$kind ne "tie" || [get_property $neighbour direction] ne "input"
                || ![string match "${scope}spare_${island}_*" [get_full_name $neighbour]]} {
                set free 0
            }
        }
    }
    if {!$free} {
        incr spares_taken
        continue
    }
    incr spares_free
    foreach output $outputs {
        dict set spare_outputs $output $name
    }
}

# UNANNOTATED DRIVERS
# A free spare's output is left out and counted. Any other driver without parasitics is
# listed with its reason, which is checked here: nothing else on its net (unloaded), or
# a cell without inputs, whose net holds a constant (tie). A driver with neither reason
# has lost its parasitics and fails the check.
set spares_left_out 0
set drivers_listed {}
foreach {listing extent} {unannotated_pins none partial_pins part} {
    foreach name [set $listing] {
        if {[dict exists $spare_outputs $name]} {
            incr spares_left_out
            continue
        }
        set object [get_pins -quiet $name]
        set cell [expr {$object eq "" ? "" : [get_cells -of_objects $object]}]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        if {[llength $object] != 1} {
            puts "ERROR: unannotated driver $name not found in the design"
            exit 1
        }
        if {![llength [net_neighbours $object]]} {
            set reason unloaded
        } elseif {$cell ne "" && ![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
            set reason tie
        } else {
            set reason missing
        }
        lappend drivers_listed [list $name $extent $reason]
    }
}

set report [open $::env(FLAT_REPORT) w]
puts $report "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"
if {$::clock_tree_built} {
    puts $report "tree built"
} else {
    set largest [lrange [lsort -integer -decreasing -index 1 [lmap entry $untreed {split $entry :}]] 0 3]
    puts $report "tree none [llength $untreed] nets, largest [join [lmap entry $largest {join $entry :}] {, }]"
}
puts $report "annotation unannotated $unannotated partial [llength $partial_pins] spares $spares_left_out"
puts $report "spare cells $spares_free free $spares_taken taken"
foreach driver $drivers_listed {
    puts $report "driver [join $driver]"
}

# WORST SLACK
puts $report [format "slack setup %.4f %.4f hold %.4f %.4f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]

# PARTITION PORTS
# The worst path through each bit of every partition port. A bit with no path names
# what the top connects to it. A pin can have paths in more than one group (rst_n reaches
# clock gate enables too), and the worst of them counts.
proc path_slack {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    if {![llength $paths]} {
        return none
    }
    return [format "%.4f" [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set name [get_property $pin name]
        set setup [path_slack $pin max]
        set hold [path_slack $pin min]
        set outside [llength [get_pins -of_objects [get_nets -of_objects $pin]]]
        puts $report "port $partition $name [get_property $pin direction] $setup $hold $outside"
    }
}

# EDGE PORTS
# The worst path through each bit of the west and east edges.
foreach port [get_ports {ant*_valid ant*_iq[*] ant*_tag[*] ant*_ready res_valid res_ready res_data[*]}] {
    set name [get_full_name $port]
    puts $report "edge $name [get_property $port direction] [path_slack $port max] [path_slack $port min]"
}

# CLOCK INSERTION
# Late arrivals, derates included, measured only on a built tree. A partition's clock
# port is timed at the cells that its net reaches first inside the partition.
if {$::clock_tree_built} {
    foreach clock $clock_ports {
        set arrivals {}
        foreach pin $sinks {
            if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals]} {
            puts $report [format "sinks %s %d %.4f %.4f" $clock [llength $arrivals] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        } else {
            puts $report "sinks $clock 0"
        }
    }
    foreach partition $partitions {
        set entries {}
        foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend entries [get_property $pin arrival_max_rise]
            }
        }
        set arrivals {}
        foreach pin $sinks {
            if {[string match $partition/* [get_full_name $pin]]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $entries] && [llength $arrivals]} {
            puts $report [format "partition %s %.4f %.4f %.4f" $partition \
                [tcl::mathfunc::max {*}$entries] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        } else {
            puts $report "partition $partition none"
        }
    }
}

puts $report "end"
close $report

# PATHS FOR THE LOG
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
