# PERIOD OF CLK
# Both sides of another speed grade are timed with it, set before any constraint is read.
if {[info exists ::env(SDC_PERIOD_NS)]} {
    set ::clk_period_ns $::env(SDC_PERIOD_NS)
}

source $::env(FLOW_COMMON)/setup.tcl
source $::env(SDC_TIMING)
set ::clock_tree_built 1

# FINAL DATABASE
# Set up as the closing stage's timing: the level's corners and scenes, the extracted
# SPEF of each corner, and the constraints read once more after it. Both the flow's and
# the hand-off constraints are read plainly, as sign-off reads them.
read_db $::env(SDC_DB)
if {[info procs read_modes] ne ""} {
    read_modes
} else {
    read_sdc $::env(FLOW_SDC)
}
source $::env(FLOW_RC)
foreach scene [sta::scenes] {
    set corner [regsub {^shift_} [$scene name] {}]
    read_spef -corner [$scene name] $::env(SDC_SPEF)_$corner.spef
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_SHIFT_SDC)]} {
    read_sdc -mode scan_shift $::env(FLOW_SHIFT_SDC)
}

# WORST SLACK
# Over all endpoints, and over the paths from the data inputs and to the outputs, where
# the reference pin of the port budgets counts.
proc path_slack {scene delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $scene]
    if {![llength $paths]} {
        return none
    }
    return [format "%.4f" [get_property [lindex $paths 0] slack]]
}

set report [open $::env(SDC_REPORT) w]
puts $report [format "period %s clk %.4f" $::env(SDC_MODE) [get_property [get_clocks clk] period]]
foreach scene [sta::scenes] {
    set name [$scene name]
    set mode $::env(SDC_MODE)
    if {[string match shift_* $name]} {
        set mode scan_shift
    }
    set corner [regsub {^shift_} $name {}]
    set inputs [all_inputs -no_clocks]
    puts $report [format "slack %s %s setup %.4f hold %.4f inputs %s %s outputs %s %s" $mode $corner \
        [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name] \
        [path_slack $name max -from $inputs] [path_slack $name min -from $inputs] \
        [path_slack $name max -to [all_outputs]] [path_slack $name min -to [all_outputs]]]
}
puts $report "end"
close $report
