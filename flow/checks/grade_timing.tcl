set level $::env(GRADE_LEVEL)
set ::clk_period_ns $::env(GRADE_PERIOD_NS)
set window [dict create max $::env(GRADE_SETUP_WINDOW_NS) min $::env(GRADE_HOLD_WINDOW_NS)]

# DESIGN AND CONSTRAINTS
# The flat level is the flat check's own session, with its report, run at this period.
# A level alone is timed as sign-off times it, with clocks propagated and gated clock
# checks on. The parasitics are read before the constraints too, because the port budgets
# pick their reference register by clock arrival as the constraints are read.
if {$level eq "flat"} {
    source [file dirname [info script]]/flat_timing.tcl
} else {
    set_thread_count $::env(GRADE_THREADS)
    foreach lib $::env(GRADE_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(GRADE_NETLIST)
    link_design $::env(GRADE_TOP)
    set ::clock_tree_built 1
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $::env(GRADE_SPEF)
    read_sdc $::env(GRADE_SDC)
    read_spef $::env(GRADE_SPEF)
}

set report [open $::env(GRADE_REPORT) w]
puts $report "session $level $::env(GRADE_MODE) $::env(GRADE_CORNER) [format %.3f $::clk_period_ns]"
puts $report [format "period clk %.4f" [get_property [get_clocks clk] period]]

# WORST SLACK
# Worst and total negative slack, the failing endpoints and those in the window.
foreach delay {max min} {
    set failing 0
    set near 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max [dict get $window $delay]] {
        set slack [get_property $path slack]
        if {$slack < 0.0} {
            incr failing
        }
        incr near
    }
    puts $report [format "slack %s %.4f %.4f %d %d %.3f" $delay [sta::worst_slack -$delay] \
        [sta::total_negative_slack -$delay] $failing $near [dict get $window $delay]]
}

# PARTITION PORTS
# The flat path report shows no hierarchical pin, so each leaf pin on a partition port's
# own net is listed with that port.
if {$level eq "flat"} {
    foreach partition $partitions {
        foreach pin [get_pins $partition/*] {
            set net [get_nets -quiet [string map {[ \\[ ] \\]} $partition/[get_property $pin name]]]
            if {$net eq ""} {
                puts "ERROR: no net inside $partition for its port [get_property $pin name]"
                exit 1
            }
            foreach leaf [get_pins -quiet -of_objects $net] {
                set name [get_full_name $leaf]
                if {![get_property $leaf is_hierarchical] && [string match $partition/* $name]} {
                    puts $report "boundary $name [get_full_name $pin]"
                }
            }
        }
    }
}
puts $report "end"
close $report

# PATHS
# One path for each endpoint in the window, with input pins, so that wire and cell
# delays stand on lines of their own, and the minimum period of every clock pin.
with_output_to_variable worst {report_check_types -min_period -digits 4}
with_output_to_variable violators {report_check_types -min_period -violators -digits 4}
set period [open $::env(GRADE_PATHS)_period.rpt w]
puts $period "Worst\n$worst\nViolators\n$violators"
close $period
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [dict get $window $delay] -format full_clock_expanded -fields {input_pin} -digits 4 \
        > $::env(GRADE_PATHS)_$delay.rpt
}
