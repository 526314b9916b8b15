# LIBRARIES
set_thread_count $::env(FLOW_THREADS)
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}

# STAGES
proc load_stage {stage} {
    read_db $::env(FLOW_BUILD)/$stage.odb
    read_sdc $::env(FLOW_SDC)
    source $::env(FLOW_RC)
}

proc save_stage {stage} {
    write_db $::env(FLOW_BUILD)/$stage.odb
    write_def $::env(FLOW_BUILD)/$stage.def
    write_verilog $::env(FLOW_BUILD)/$stage.v
}

# Stop the stage when a check reports a fault, so that make fails.
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "ERROR: $message"
        exit 1
    }
}
