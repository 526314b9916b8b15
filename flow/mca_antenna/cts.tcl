source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/spares.tcl
source flow/mca_antenna/timing.tcl
load_stage place
set spares [spare_counts]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# PORT BUFFERS
# Every port that switches meets a buffer first. Ports under case analysis are left out.
buffer_ports
detailed_placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a tree of their own, which reached them 0.7 ns
# before the flops. Their clock pins are taken off the clock for the build and then
# joined to the flops' leaf nets.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins off the clock: [llength $sram_pins]"

# CLOCK GATE COPIES
# A gate is slower than a tree buffer, so a tree below a gate made the gated branches
# the longest, and the tree builder brought every other branch up to them: 1.22 to 1.32
# ns at the slow corner in place of 0.9. Each gate is copied, one copy for every group of
# leaf_registers registers that lie together, so that a gate drives its registers as a
# leaf buffer does. The groups come from cutting the registers' box across its longer
# side, in whole groups, until each holds no more than leaf_registers.
set leaf_registers 7

proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {$limit * ($groups / 2)}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_sinks [lrange $sorted $half end] $limit]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_copies 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [split_sinks $sinks $leaf_registers]
    for {set part 0} {$part < [llength $groups]} {incr part} {
        set group [lindex $groups $part]
        if {$part == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_copy$part"
            set copy [odb::dbInst_create $block $gate_master $name]
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr gate_copies
        }
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
}
puts "clock gate copies: $gate_copies"
global_connect
detailed_placement

# CLOCK TREE
# Leaves drive seven flops, one under the fanout limit of 8, so that each leaf has room
# for an SRAM pin. The root needs no buffer distance with this tree builder.
# Left to the libraries, the tree builder aims at 84 ps at the clock pins, which holds a
# sg13g2_buf_2 leaf to about four flops and gave 496 leaves for 1,995 sinks. An aim of
# 130 ps at the slow corner fills the leaves to seven and stays under the 150 ps that
# sign-off allows at the typical corner.
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.1 -max_slew 0.13

# A leaf net drives registers alone.
proc leaf_nets {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        set registers 0
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            } else {
                incr sinks
                if {[[[$iterm getInst] getMaster] isSequential]} {
                    incr registers
                }
            }
        }
        if {$driven && $registers > 0 && $registers == $sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Whether a clock net hangs on the port through buffers and inverters alone, with no
# clock gate on the way.
proc ungated_from {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Each SRAM pin joins the leaf net of the nearest flop whose leaf still has room and has
# no clock gate above it, since the RTL clocks the SRAMs free. A gated leaf would stop
# the SRAM whenever its gate is closed.
set leaves {}
foreach net [leaf_nets $block] {
    if {[ungated_from $net clk]} {
        lappend leaves $net
    }
}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 0
    foreach net $leaves {
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        foreach sink [$net getITerms] {
            lassign [[$sink getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    require {$best ne "NULL"} "no leaf net has room for [[$iterm getInst] getName]"
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its nearest flop" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# PROPAGATED CLOCKS
# Port budgets count from the mean clock arrival at the registers, which is known only
# once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts [format "before repair: setup %.3f, hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# TIMING REPAIR
# Hold buffers on the port paths take setup slack, so setup is repaired once more after hold.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.2
detailed_placement
estimate_parasitics -placement

# CHECKS
check_placement -verbose
require [check_macros] "illegal macro placement"
require {[spare_counts] eq $spares} "spares changed from $spares to [spare_counts]"
report_spares kept

proc clock_net_fanout {block} {
    set worst 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            set loads [expr {[llength [$net getITerms]] - 1}]
            set worst [expr {max($worst, $loads)}]
        }
    }
    return $worst
}
set fanout [clock_net_fanout $block]
require {$fanout <= 8} "a clock net drives $fanout pins"

# Latency from the clock port to every flop and SRAM clock pin, late and derated.
set port_arrival [get_property [get_ports clk] arrival_max_rise]
set latest 0.0
set earliest 1e9
foreach pin [all_registers -clock_pins] {
    set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
}
set latency_limit 2.7
require {$latest <= $latency_limit} [format "clock latency %.3f ns over the %.1f ns of the plan" $latest $latency_limit]

# REPORTS
set report [open $::env(FLOW_BUILD)/cts.rpt w]
foreach corner {slow fast} {
    puts $report [format "%s wns %.3f" $corner [sta::worst_slack -max -corner $corner]]
    puts $report [format "%s tns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "%s hold %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
puts $report [format "latency %.3f to %.3f ns" $earliest $latest]
puts $report "clock fanout $fanout"
close $report
foreach corner {slow fast} {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_worst_paths 20
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3
save_stage cts
