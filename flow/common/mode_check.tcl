source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/spares.tcl
load_stage place
estimate_parasitics -placement

# CHECKS
set setup_faults [setup_faults]
require {$setup_faults eq ""} "constraints leave endpoints open: $setup_faults"

# REPORTS
set report [open $::env(FLOW_REPORT) w]
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold %.3f" [sta::worst_slack -min]]
close $report
report_worst_paths 10
