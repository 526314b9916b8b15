# TIMING CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The typical corner is
# loaded too, because the register that port budgets refer to is picked over all corners,
# as sign-off does. The Liberty files of each corner come from the Makefile.
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# CONSTRAINTS
# The port budgets refer to a register near the mean clock arrival, which is picked when
# the constraints are read, so they are read again after each new estimate of the wires,
# as sign-off reads them after extraction.
# Sign-off gives an output path no credit for the clock path that its launching register
# shares with the reference register, while the router's timer takes the 0.4 ns of source
# latency spread back. Behind the tree the flow therefore reads every output delay 0.4 ns
# tighter, at setup and at hold, and repairs what sign-off sees.
set output_credit 0.4

proc tightened_output_delay {args} {
    set found 0
    foreach flag {-max -min} sign {1 -1} {
        set at [lsearch -exact $args $flag]
        if {$at >= 0} {
            incr at
            lset args $at [expr {[lindex $args $at] + $sign * $::output_credit}]
            incr found
        }
    }
    if {$found != 1} {
        error "set_output_delay needs exactly one of -max and -min here: $args"
    }
    uplevel 1 [list sdc_set_output_delay {*}$args]
}

proc read_constraints {} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        read_sdc $::env(FLOW_SDC)
        return
    }
    rename set_output_delay sdc_set_output_delay
    rename tightened_output_delay set_output_delay
    set failed [catch {read_sdc $::env(FLOW_SDC)} message]
    rename set_output_delay tightened_output_delay
    rename sdc_set_output_delay set_output_delay
    if {$failed} {
        error $message
    }
}

# EXTRACTION
# The timer takes extracted parasitics only from a SPEF. Each corner reads its own copy,
# with capacitance 12% up at the slow corner and 12% down at the fast one, the spread
# that sign-off gives the kit's extraction rules for max and min RC.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef $spef
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $text line unit scale]} {
        error "no C_UNIT line in $spef"
    }
    foreach corner {slow typ fast} factor {1.12 1.0 0.88} {
        set copy [file rootname $spef]_$corner.spef
        set stream [open $copy w]
        puts -nonewline $stream [regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr {$unit * $factor}] $scale"]
        close $stream
        read_spef -corner $corner $copy
    }
    read_constraints
}
