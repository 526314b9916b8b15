source $::env(FLOW_COMMON)/setup.tcl

set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_VIEWS)
file mkdir $views
read_db $::env(ABSTRACT_DB)

# CONSTRAINTS
# The views are written from the partition's functional constraints less two kinds of
# line. A driving cell on the clock port would be counted into every arc, and the
# source latency stands for the top's own branch, which the top times itself.
set ::clock_tree_built $::env(ABSTRACT_CLOCK_TREE)
set source [open $::env(ABSTRACT_SDC)]
set filtered [file join $views mca_antenna.abstract.sdc]
set sink [open $filtered w]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line] || [regexp {^\s*set_clock_latency\s.*-source\M} $line]} {
        continue
    }
    puts $sink $line
}
close $source
close $sink
read_sdc $filtered

# PARASITICS
# A routed stage is timed on its own extraction of this corner, a placed one on the
# placement estimate.
if {$::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    source $::env(FLOW_RC)
    estimate_parasitics -placement
}

# VIEWS
# One corner a session, so that no view takes another corner's delays.
write_timing_model -library_name mca_antenna_$corner -cell_name mca_antenna [file join $views mca_antenna_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views mca_antenna.lef]
}
