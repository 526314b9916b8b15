set_thread_count $::env(FLAT_THREADS)
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}
set clock_ports {clk ring_clk}
set tree_fanout_most 64       ;# clock pins on one net of a built tree

# LIBRARIES AND NETLISTS
# No LEF is read, so the design is linked from Liberty and the partition's netlist for
# timing only, with each instance as real hierarchy.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# CLOCK TREE
# A tree is taken as built when no clock pin hangs on a clock port's own net or on a
# net with more clock pins than a tree leaves on one buffer.
set sinks [all_registers -clock_pins]
set port_nets {}
foreach port $clock_ports {
    lappend port_nets [get_full_name [get_nets -of_objects [get_ports $port]]]
}
foreach partition $partitions {
    lappend port_nets [get_full_name [get_nets $partition/clk]]
}
set sinks_per_net [dict create]
foreach pin $sinks {
    dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
}
set untreed {}
dict for {net count} $sinks_per_net {
    if {$net in $port_nets || $count > $tree_fanout_most} {
        lappend untreed "$net:$count"
    }
}
set ::clock_tree_built [expr {[llength $untreed] == 0}]

# CONSTRAINTS AND PARASITICS
# With a neighbour latency, the top's constraints time its west and east edges against
# the neighbours' clock. Another speed grade sets the period of clk before they are read.
if {[info exists ::env(FLAT_NEIGHBOUR_NS)]} {
    set ::neighbour_latency $::env(FLAT_NEIGHBOUR_NS)
}
if {[info exists ::env(FLAT_PERIOD_NS)]} {
    set ::clk_period_ns $::env(FLAT_PERIOD_NS)
}
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# ANNOTATION
# The timer lists each driver without parasitics, then each with parasitics in part.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated_pins {}
set partial_pins {}
set listing ""
set counts {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set listing unannotated_pins
        dict set counts unannotated_pins $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set listing partial_pins
        dict set counts partial_pins $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $listing ne ""} {
        lappend $listing $pin
    } elseif {[string trim $line] ne ""} {
        puts "ERROR: parasitic annotation line not understood: $line"
        exit 1
    }
}
if {[dict size $counts] != 2} {
    puts "ERROR: parasitic annotation not reported"
    exit 1
}
dict for {listing count} $counts {
    if {[llength [set $listing]] != $count} {
        puts "ERROR: the annotation report counts $count drivers in $listing and lists [llength [set $listing]]"
        exit 1
    }
}
set unannotated [llength $unannotated_pins]
