# TIMING CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The typical corner is
# loaded too, because the register that port budgets refer to is picked over all corners.
# The Liberty files of each corner, partition views included, come from the Makefile.
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# MODES
# The functional and the shift constraints are timed together, each mode at its own
# scenes, so that repair sees the shift paths too. In shift the resets run from their
# pins to every register and partition, around the synchronizers.
proc read_modes {} {
    set_mode func
    read_sdc $::env(FLOW_SDC)
    read_sdc -mode scan_shift $::env(FLOW_SHIFT_SDC)
    define_scene shift_slow -mode scan_shift -liberty $::env(FLOW_SLOW_LIBS)
    define_scene shift_fast -mode scan_shift -liberty $::env(FLOW_FAST_LIBS)
}

# CONSTRAINTS
# The port budgets refer to a register near the mean clock arrival, which is picked when
# the constraints are read, so they are read again after each new estimate of the wires.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    read_sdc -mode scan_shift $::env(FLOW_SHIFT_SDC)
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
        if {$corner ne "typ"} {
            read_spef -corner shift_$corner $copy
        }
    }
    read_constraints
}

proc report_slack {label} {
    foreach corner {slow fast shift_slow shift_fast} {
        puts [format "%s, %s: setup %.3f, tns %.3f, hold %.3f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
}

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

proc violation_nets {report} {
    set stream [open $report]
    set names {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} [read $stream]] {
        set name [string map {\\ {}} $name]
        if {[[ord::get_db_block] findNet $name] ne "NULL" && $name ni $names} {
            lappend names $name
        }
    }
    close $stream
    return $names
}

proc write_timing_report {file router_violations antenna_violations} {
    set report [open $file w]
    foreach corner {slow fast shift_slow shift_fast} {
        puts $report [format "%s wns %.3f" $corner [sta::worst_slack -max -corner $corner]]
        puts $report [format "%s tns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
        puts $report [format "%s hold %.3f" $corner [sta::worst_slack -min -corner $corner]]
    }
    puts $report "router violations $router_violations"
    puts $report "antenna violations $antenna_violations"
    close $report
}
