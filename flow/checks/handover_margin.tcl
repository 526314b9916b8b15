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
    set cells [get_cells -quiet "$name\$*"]
    if {[llength $cells] != 1} {
        fail "$name matches [llength $cells] cells: [lmap cell $cells {get_full_name $cell}]"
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

proc require_parasitics {path_end what} {
    foreach pin [concat [[$path_end path] pins] [[$path_end target_clk_path] pins]] {
        if {[dict exists $::unannotated [get_full_name $pin]]} {
            fail "$what: [get_full_name $pin] has no parasitics"
        }
    }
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
    set launch_cell [register u_cdc.$launch_name]
    set capture_cell [register u_cdc.$capture_name]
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
        require_parasitics $path_end "$launch_name to $capture_name"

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

# MAIN RESET
# A main reset that falls as the ring side's first stage takes the status request
# clears the request through the reset synchronizer's output register, and its rise
# releases the synchronizer's first stage. Both are timed from the rst_n pin. The
# timer follows the clear arcs of the registers on the way only when told to.
proc register_pin {cell name} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] != 1} {
        fail "[get_full_name $cell] has no $name pin"
    }
    return $pin
}

set reset_port [get_ports -quiet rst_n]
if {[llength $reset_port] != 1} {
    fail "no port rst_n"
}
set request_reset [register_pin [register u_cdc.status_request] RESET_B]
set request_stage [register u_cdc.u_status_request_sync.stage1]
set request_data [register_pin $request_stage D]
set release_stage [register u_main_reset.stage1]
set release_pin [register_pin $release_stage RESET_B]

# Each path starts at the pin's own arrival, after the driving cell of the constraints.
proc reset_path {path_end what clock check} {
    if {![$path_end is_path_delay] || [$path_end target_clk_time] != 0.0} {
        fail "$what: not timed by the pin-to-pin bound"
    }
    if {[$path_end check_role] ne $check} {
        fail "$what: timed as [$path_end check_role], not $check"
    }
    if {[get_full_name [get_property $path_end endpoint_clock]] ne $clock} {
        fail "$what: capture clock is not $clock"
    }
    require_parasitics $path_end $what
    set first [lindex [$path_end points] 0]
    if {[get_full_name [$first pin]] ne "rst_n"} {
        fail "$what: the path starts at [get_full_name [$first pin]]"
    }
    return [format "slack %.4f start %.4f arrival %.4f required %.4f margin %.4f capture_clock %.4f" \
        [expr {[$path_end slack] * 1e9}] [expr {[$first arrival] * 1e9}] \
        [expr {[$path_end data_arrival_time] * 1e9}] [expr {[$path_end data_required_time] * 1e9}] \
        [expr {[$path_end margin] * 1e9}] [expr {[$path_end target_clk_arrival] * 1e9}]]
}

set sta_preset_clear_arcs_enabled 1
set_max_delay 0 -from $reset_port -through $request_reset -to $request_data
set paths [find_timing_paths -from $reset_port -through $request_reset -fall_to $request_data -path_delay max]
if {[llength $paths] != 1} {
    fail "rst_n to [get_full_name $request_data]: [llength $paths] paths"
}
set path_end [lindex $paths 0]
set assertion [reset_path $path_end "rst_n to [get_full_name $request_data]" ring_clk setup]
set reset_pins [lsearch -all -inline [lmap pin [[$path_end path] pins] {get_full_name $pin}] */RESET_B]
puts "reset pins from rst_n to [get_full_name $request_data]: [lsort $reset_pins]"
set sta_preset_clear_arcs_enabled 0

# Under the constraints each reset pin has its recovery bound. The assertion keeps the
# worst of the pins on its way.
proc recovery_slack {pins} {
    set worst {}
    foreach pin $pins {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
        if {[llength $paths] != 1 || [[lindex $paths 0] check_role] ne "recovery"} {
            fail "$pin: no recovery check under the constraints"
        }
        set slack [expr {[[lindex $paths 0] slack] * 1e9}]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {[llength $reset_pins] == 0} {
    fail "rst_n to [get_full_name $request_data]: no reset pin on the way"
}
puts $report [format "reset assertion u_cdc.u_status_request_sync.stage1 fall %s capture_pin %.4f bound_slack %.4f" \
    $assertion [get_property [register_pin $request_stage CLK] arrival_min_rise] \
    [recovery_slack $reset_pins]]
set release_bound [recovery_slack [list [get_full_name $release_pin]]]

# The constraints cut hold checks from rst_n, the removal check included.
unset_path_exceptions -hold -from $reset_port
set_min_delay 0 -rise_from $reset_port -to $release_pin
set paths [find_timing_paths -rise_from $reset_port -to $release_pin -path_delay min]
if {[llength $paths] != 1} {
    fail "rst_n to [get_full_name $release_pin]: [llength $paths] paths"
}
set release [reset_path [lindex $paths 0] "rst_n to [get_full_name $release_pin]" clk removal]
puts $report [format "reset release u_main_reset.stage1 rise %s capture_pin %.4f bound_slack %.4f" \
    $release [get_property [register_pin $release_stage CLK] arrival_max_rise] $release_bound]

puts $report "end"
close $report
