source $::env(FLOW_COMMON)/setup.tcl
read_db $::env(FLOW_BUILD)/$::env(ESTIMATE_STAGE).odb

# No constraints are read, so that clock nets get their wires too.
source $::env(FLOW_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
