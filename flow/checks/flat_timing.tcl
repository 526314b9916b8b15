source [file dirname [info script]]/flat_load.tcl

set report [open $::env(FLAT_REPORT) w]
puts $report "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"
if {$::clock_tree_built} {
    puts $report "tree built"
} else {
    set largest [lrange [lsort -integer -decreasing -index 1 [lmap entry $untreed {split $entry :}]] 0 3]
    puts $report "tree none [llength $untreed] nets, largest [join [lmap entry $largest {join $entry :}] {, }]"
}
puts $report "annotation unannotated $unannotated"

# WORST SLACK
puts $report [format "slack setup %.4f %.4f hold %.4f %.4f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]

# PARTITION PORTS
# The worst path through each bit of every partition port. A bit with no path names
# what the top connects to it.
proc path_slack {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    if {![llength $paths]} {
        return none
    }
    return [format "%.4f" [get_property $paths slack]]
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
