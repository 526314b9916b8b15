source $::env(FLOW_COMMON)/setup.tcl

set design $::env(FLOW_DESIGN)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The block's functional constraints without their driving cells, since a driving cell
# on the clock port would be counted into every arc of the view.
set ::clock_tree_built 1
set source [open $::env(VIEW_SDC)]
set filtered [file join $views $design.views.sdc]
set sink [open $filtered w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sink $line
    }
}
close $source
close $sink
read_sdc $filtered

# LIBERTY
# One corner a session, so that no view takes another corner's delays.
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]

# LEF
# The abstract is written once, with the slow corner, and completed by our own script.
if {$corner eq "slow"} {
    source [file join [file dirname [info script]] view_lef.tcl]
}
