# The partition alone, from its routed netlist and extracted parasitics, with clocks
# propagated: the worst setup and hold slack through each port bit.
set_thread_count $::env(PORT_THREADS)
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design mca_antenna
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

proc worst {port delay} {
    set paths [find_timing_paths -through $port -path_delay $delay]
    if {![llength $paths]} {
        return none
    }
    return [format "%.4f" [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

set report [open $::env(PORT_REPORT) w]
puts $report "session $::env(PORT_CORNER) [file tail $::env(PORT_SDC)]"
foreach port [get_ports *] {
    puts $report "port [get_full_name $port] [get_property $port direction] [worst $port max] [worst $port min]"
}
puts $report "end"
close $report
