# SETTINGS FROM MAKE
set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set out       $::env(SYNTH_OUT)
set blackbox  [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set threads   [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set defines   [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]

# LIBRARIES
# The cells' Liberty comes first, since it sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_thread_count $threads

# DESIGN
# Registers keep their names and polarity so that the equivalence check pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
foreach module $blackbox {
    read_rtl -blackbox $module
}
set define_options {}
foreach define $defines {
    lappend define_options -define $define
}
read_rtl -top $top {*}$define_options -language 1800-2017 [split [string trim [read [open $sources]]] "\n"]
link_design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as instantiated, also those that an input holds open.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
file mkdir $out/stages
synthesize -effort medium -stages $out/stages
report_results
report_results > $out/results.rpt
report_estimate -path_count 2 > $out/estimate.rpt
report_checks -group_path_count 2000 -slack_max 0 -format end > $out/endpoints.rpt
report_checks > $out/worst_path.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/netlist.v
