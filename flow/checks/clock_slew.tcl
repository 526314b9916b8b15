# LIMIT
# The tightest set_max_transition -clock_path of the constraint sets of this mode, top
# and partition alike. It is read from their text, so a limit in a sourced file counts
# only where that file is listed too.
set limit ""
foreach sdc $::env(SLEW_SDCS) {
    set handle [open $sdc]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
            continue
        }
        if {![regexp {\s(\d+(\.\d*)?|\.\d+)(\s|$)} $line -> value]} {
            puts "ERROR: no value in $sdc: $line"
            exit 1
        }
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    close $handle
}
set report [open $::env(SLEW_REPORT) w]
if {$limit eq ""} {
    puts $report "limit none"
    puts $report "end"
    close $report
    puts "no constraint set sets set_max_transition -clock_path: nothing to check"
    exit 0
}
puts $report "limit $limit"
if {[info exists ::env(SLEW_LIMIT_ONLY)]} {
    puts $report "end"
    close $report
    exit 0
}

# DESIGN
source [file dirname [info script]]/flat_load.tcl
puts $report "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"
puts $report [expr {$::clock_tree_built ? "tree built" : "tree none"}]
set_propagated_clock [all_clocks]

# SLEW AT EVERY CLOCK PIN
# Every leaf pin that a clock reaches: tree buffers, gates, muxes and the clock pins of
# flops and SRAMs.
set checked 0
set over 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![get_property $pin is_clock]} {
        continue
    }
    incr checked
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
        incr over
        if {$over <= 50} {
            puts $report [format "over %s %.4f" [get_full_name $pin] $slew]
        }
    }
}
puts $report "checked $checked over $over"
puts $report "end"
close $report
