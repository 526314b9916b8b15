set_thread_count $::env(HANDOVER_THREADS)

# DESIGN
# One corner a session, because a session with several corners loaded mixes their
# delays. The partition enters as its Liberty view of the same corner.
foreach lib $::env(HANDOVER_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOVER_DB)
read_spef $::env(HANDOVER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOVER_SDC)
if {[info exists ::env(HANDOVER_DELAYS)]} {
    source $::env(HANDOVER_DELAYS)
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# REGISTERS
# Each from its RTL name, whatever synthesis appended after the '$'.
proc register {name} {
    set cells [get_cells -quiet "u_cdc.$name\$*"]
    if {[llength $cells] != 1} {
        fail "u_cdc.$name matches [llength $cells] cells: [lmap cell $cells {get_full_name $cell}]"
    }
    set clock_pin [get_pins -quiet [get_full_name $cells]/CLK]
    if {[llength $clock_pin] != 1 || ![get_property $clock_pin is_register_clock]} {
        fail "[get_full_name $cells] has no register clock pin"
    }
    return $cells
}

# Launch register, capture register (a synchronizer's first stage), launch clock and
# capture clock of each crossing.
set crossings {
    config_request         u_config_request_sync.stage1     ring_clk clk
    config_acknowledge_low u_config_acknowledge_sync.stage1 clk      ring_clk
    status_acknowledge_low u_status_acknowledge_sync.stage1 ring_clk clk
    status_request         u_status_request_sync.stage1     clk      ring_clk
}

# ANNOTATION
# Every driver on a measured path, clock paths included, must have parasitics.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated [dict create]
set listed 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr listed
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    } elseif {[string trim $line] ne ""} {
        fail "parasitic annotation line not understood: $line"
    }
}
if {$listed != 2} {
    fail "parasitic annotation not reported"
}

set report [open $::env(HANDOVER_REPORT) w]
puts $report "session $::env(HANDOVER_CORNER)"
foreach clock {clk ring_clk} {
    puts $report [format "clock %s period %.4f" $clock [get_property [get_clocks $clock] period]]
}

# CROSSINGS
# The bound of the constraints is kept beside each crossing. A pin-to-pin bound of 0
# without -ignore_clock_latency then overrides it, so that the slack holds both clock
# arrivals: -(launch arrival + data delay + setup - capture arrival + uncertainty).
foreach {launch_name capture_name launch_clock capture_clock} $crossings {
    set launch_cell [register $launch_name]
    set capture_cell [register $capture_name]
    set launch_pin [get_pins [get_full_name $launch_cell]/CLK]
    set capture_pin [get_pins [get_full_name $capture_cell]/CLK]
    set data_pin [get_pins -quiet [get_full_name $capture_cell]/D]
    if {[llength $data_pin] != 1} {
        fail "[get_full_name $capture_cell] has no D pin"
    }
    foreach {pin clock} [list $launch_pin $launch_clock $capture_pin $capture_clock] {
        set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
        if {$clocks ne [list $clock]} {
            fail "[get_full_name $pin] is clocked by {$clocks}, not $clock"
        }
    }

    foreach transition {rise fall} {
        set paths [find_timing_paths -from $launch_pin -${transition}_to $data_pin -path_delay max]
        if {[llength $paths] != 1} {
            fail "$launch_name to $capture_name, $transition: [llength $paths] paths under the constraints"
        }
        set bound_slack([list $launch_name $transition]) [get_property [lindex $paths 0] slack]
    }

    set_max_delay 0 -from $launch_pin -to $data_pin
    foreach transition {rise fall} {
        set paths [find_timing_paths -from $launch_pin -${transition}_to $data_pin -path_delay max]
        if {[llength $paths] != 1} {
            fail "$launch_name to $capture_name, $transition: [llength $paths] paths"
        }
        set path_end [lindex $paths 0]
        if {![$path_end is_path_delay] || [$path_end target_clk_time] != 0.0} {
            fail "$launch_name to $capture_name, $transition: not timed by the pin-to-pin bound"
        }
        if {[get_full_name [get_property $path_end startpoint_clock]] ne $launch_clock
            || [get_full_name [get_property $path_end endpoint_clock]] ne $capture_clock} {
            fail "$launch_name to $capture_name, $transition: clocks of the path are not $launch_clock to $capture_clock"
        }
        foreach pin [concat [[$path_end path] pins] [[$path_end target_clk_path] pins]] {
            if {[dict exists $unannotated [get_full_name $pin]]} {
                fail "$launch_name to $capture_name: [get_full_name $pin] has no parasitics"
            }
        }

        # Times in seconds from the path, in ns from the pin properties.
        set slack [expr {[$path_end slack] * 1e9}]
        set arrival [expr {[$path_end data_arrival_time] * 1e9}]
        set first [lindex [$path_end points] 0]
        if {[get_full_name [get_cells -of_objects [$first pin]]] ne [get_full_name $launch_cell]} {
            fail "$launch_name to $capture_name, $transition: the path starts at [get_full_name [$first pin]]"
        }
        set launch_output [expr {[$first arrival] * 1e9}]
        set required [expr {[$path_end data_required_time] * 1e9}]
        set setup [expr {[$path_end margin] * 1e9}]
        set capture_arrival [expr {[$path_end target_clk_arrival] * 1e9}]
        set launch_latency [get_property $launch_pin arrival_max_rise]
        set capture_latency [get_property $capture_pin arrival_min_rise]
        puts $report [format "crossing %s %s %s slack %.4f output %.4f arrival %.4f required %.4f setup %.4f launch_clock %.4f capture_clock %.4f capture_pin %.4f bound_slack %.4f" \
            $launch_name $capture_name $transition $slack $launch_output $arrival $required $setup \
            $launch_latency $capture_arrival $capture_latency $bound_slack([list $launch_name $transition])]
    }
}
puts $report "end"
close $report
