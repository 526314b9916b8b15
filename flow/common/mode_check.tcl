source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
load_stage place
estimate_parasitics -placement

# CHECKS
with_output_to_variable setup_faults {
    check_setup -verbose
}
require {[string trim $setup_faults] eq ""} "constraints leave endpoints open: $setup_faults"

# REPORTS
set report [open $::env(FLOW_REPORT) w]
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold %.3f" [sta::worst_slack -min]]
close $report
report_worst_paths 10
