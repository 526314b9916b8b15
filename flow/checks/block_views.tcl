set_thread_count $::env(VIEWS_THREADS)

# LIBRARIES AND WRAPPER
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_WRAPPER)
link_design block_views_wrapper

set ::neighbour_latency $::env(VIEWS_NEIGHBOUR_NS)
if {[info exists ::env(VIEWS_PERIOD_NS)]} {
    set ::clk_period_ns $::env(VIEWS_PERIOD_NS)
}
read_sdc $::env(VIEWS_SDC)

set report [open $::env(VIEWS_REPORT) w]
puts $report "session $::env(VIEWS_CORNER) $::neighbour_latency"
puts $report [format "period clk %.4f" [get_property [get_clocks clk] period]]

# NEIGHBOURS
# Every west and east pin of the block must meet exactly one neighbour register on its
# facing pin, Q for an input and D for an output, and every neighbour register a pin of
# the block.
set edges [dict create \
    west {ant*_valid ant*_iq[*] ant*_tag[*] ant*_ready} \
    east {res_valid res_ready res_data[*]}]

proc pins_beside {pin pattern} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "full_name =~ $pattern"]
}

set unmet 0
set bits 0
dict for {edge patterns} $edges {
    foreach pin [get_pins -quiet [lmap pattern $patterns {string cat u_block/ $pattern}]] {
        incr bits
        set facing [expr {[get_property $pin direction] eq "input" ? "Q" : "D"}]
        set registers [pins_beside $pin ${edge}_*/$facing]
        if {[llength $registers] != 1} {
            puts $report "unmet [get_full_name $pin] [llength $registers]"
            incr unmet
        }
    }
}
set registers [get_cells -quiet {west_* east_*}]
foreach cell $registers {
    set name [get_full_name $cell]
    if {![llength [concat [pins_beside [get_pins $name/Q] u_block/*] [pins_beside [get_pins $name/D] u_block/*]]]} {
        puts $report "unmet $name"
        incr unmet
    }
}
puts $report "neighbours [llength $registers] bits $bits unmet $unmet"

# EDGES
# The worst path through each bit, and the worst of each edge.
proc path_slack {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    if {![llength $paths]} {
        return none
    }
    return [format "%.4f" [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}
dict for {edge patterns} $edges {
    set worst [dict create max {} min {}]
    foreach pin [get_pins -quiet [lmap pattern $patterns {string cat u_block/ $pattern}]] {
        set setup [path_slack $pin max]
        set hold [path_slack $pin min]
        puts $report "bit $edge [get_property $pin lib_pin_name] [get_property $pin direction] $setup $hold"
        foreach delay {max min} slack [list $setup $hold] {
            if {$slack ne "none"} {
                dict lappend worst $delay $slack
            }
        }
    }
    foreach delay {max min} check {setup hold} {
        set slacks [dict get $worst $delay]
        if {[llength $slacks]} {
            puts $report [format "edge %s %s %.4f" $edge $check [tcl::mathfunc::min {*}$slacks]]
        } else {
            puts $report "edge $edge $check none"
        }
    }
}

puts $report "end"
close $report

# PATHS FOR THE LOG
report_checks -path_delay max -group_path_count 4 -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count 4 -fields {slew cap} -digits 3
