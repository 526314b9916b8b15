# ROUTING CHECKS
# The router's checker runs afresh over the whole die, and its report has one line for
# each violation.
proc router_violations {report} {
    detailed_route -check_only -output_drc $report
    set stream [open $report]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s: setup %.3f, tns %.3f, hold %.3f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
}

proc write_timing_report {file router_violations antenna_violations} {
    set report [open $file w]
    foreach corner {slow fast} {
        puts $report [format "%s wns %.3f" $corner [sta::worst_slack -max -corner $corner]]
        puts $report [format "%s tns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
        puts $report [format "%s hold %.3f" $corner [sta::worst_slack -min -corner $corner]]
    }
    puts $report "router violations $router_violations"
    puts $report "antenna violations $antenna_violations"
    close $report
}
