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

# Each SRAM's clock pins join a leaf of the ungated clock, since the RTL clocks the SRAMs
# free. A gated leaf would stop the SRAM whenever its gate is closed. With the gates copied
# down to the leaves few ungated leaves are left, and the nearest leaf driver can lie
# 250 um from an SRAM, which then came 0.1 ns after every register. Each SRAM is timed
# on the nearest leaf and on a leaf buffer of its own by its pins, driven from the net
# whose driver lies nearest one level up, and keeps the earlier.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance_to {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc sram_arrival {pins} {
    set latest 0.0
    foreach iterm $pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
    }
    return $latest
}

set leaves {}
foreach net [leaf_nets $block] {
    if {[ungated_from $net clk]} {
        lappend leaves $net
    }
}
set sram_buffers 0
foreach name [lsort -unique [lmap iterm $sram_pins {[$iterm getInst] getName}]] {
    set pins {}
    foreach iterm $sram_pins {
        if {[[$iterm getInst] getName] eq $name} {
            lappend pins $iterm
        }
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    set leaf NULL
    set parent NULL
    foreach net $leaves {
        set driver [driver_of $net]
        if {[llength [$net getITerms]] + [llength $pins] <= 9} {
            set distance [distance_to $driver $x $y]
            if {$leaf eq "NULL" || $distance < $leaf_distance} {
                set leaf $net
                set leaf_distance $distance
            }
        }
        set upper [[$driver findITerm A] getNet]
        set upper_driver [driver_of $upper]
        if {$upper_driver ne "NULL" && [llength [$upper getITerms]] <= 8} {
            set distance [distance_to $upper_driver $x $y]
            if {$parent eq "NULL" || $distance < $parent_distance} {
                set parent $net
                set parent_distance $distance
            }
        }
    }
    require {$leaf ne "NULL"} "no ungated leaf net has room for $name"
    foreach iterm $pins {
        $iterm connect $leaf
    }
    set choice "[$leaf getName], [format %.1f [expr {double($leaf_distance) / $dbu}]] um from its driver"
    if {$parent ne "NULL"} {
        estimate_parasitics -placement
        set joined [sram_arrival $pins]
        set leaf_driver [driver_of $parent]
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$sram_buffers]
        set target [odb::dbNet_create $block [$buffer getName]_net]
        $target setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
        [$buffer findITerm X] connect $target
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $target
        }
        estimate_parasitics -placement
        set buffered [sram_arrival $pins]
        if {$buffered < $joined} {
            incr sram_buffers
            set choice "[$buffer getName], [format %.3f [expr {$joined - $buffered}]] ns before the leaf"
        } else {
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $leaf
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $target
        }
    }
    puts "$name: [llength $pins] clock pins on $choice"
}
global_connect
detailed_placement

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
