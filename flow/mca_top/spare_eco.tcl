source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock.tcl
source $::env(FLOW_COMMON)/spares.tcl
set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
read_modes
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATCH BINDING
# Patch inputs are registers of the unit, and the patch's registers and output are named
# in it. The output takes over the loads that held the constant before.
set eco_unit u_metrics
set eco_output_loads {{u_results.g_entry*.entry_stored\[1\]$_DFF_PP0_} D}
set eco_clock_leaves {^clknet_leaf_[0-9]+_clk$}
set eco_fanout_most 8
set eco_substitute_um 150.0   ;# a spare of another kind must be this much nearer
set eco_map_seed 2            ;# of three seeds tried, the one with the most setup slack
set eco_buffers {sg13g2_buf_4 sg13g2_buf_1}
set eco_buffer_span 300.0     ;# a patch net longer than this is driven through a buffer
set eco_buffer_reach 150.0    ;# from the net's driver

# Each patch cell maps onto a spare of its own kind or one that does the same with tied
# inputs: spare cell, then spare pin and patch pin in turn.
set eco_forms {
    sg13g2_inv_1    {sg13g2_inv_1 {A A} sg13g2_nand2_1 {A A B A} sg13g2_nor2_1 {A A B A}}
    sg13g2_nand2_1  {sg13g2_nand2_1 {A A B B} sg13g2_o21ai_1 {A1 A A2 A B1 B}}
    sg13g2_nor2_1   {sg13g2_nor2_1 {A A B B} sg13g2_a21oi_1 {A1 A A2 A B1 B}}
    sg13g2_a21oi_1  {sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1}}
    sg13g2_o21ai_1  {sg13g2_o21ai_1 {A1 A1 A2 A2 B1 B1}}
    sg13g2_mux2_1   {sg13g2_mux2_1 {A0 A0 A1 A1 S S}}
    sg13g2_xor2_1   {sg13g2_xor2_1 {A A B B}}
    sg13g2_buf_1    {sg13g2_buf_1 {A A} sg13g2_buf_4 {A A}}
    sg13g2_dfrbpq_1 {sg13g2_sdfrbpq_1 {CLK CLK D D RESET_B RESET_B}}
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no output"
}

# PATCH NETLIST
# A flat netlist of library cells: ports, and each cell's name, cell and pin nets.
proc read_patch {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all {/\*.*?\*/} $text {} text
    set ports {}
    foreach {- direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text] {
        dict set ports $name $direction
    }
    set cells {}
    foreach {- cell name body} [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            dict set pins $pin [string trimleft $net \\]
        }
        lappend cells [list [string trimleft $name \\] $cell $pins]
    }
    return [list $ports $cells]
}

lassign [read_patch $::env(ECO_PATCH)] patch_ports patch_cells
puts "patch: [llength $patch_cells] cells, ports [dict keys $patch_ports]"

# PATCH NETS
# An input bit is the unit's register of that name, and clk and rst_n are chosen per
# register below. Every other patch net is new.
set port_names [dict keys $patch_ports]
set bound [dict create]
set new_nets [dict create]
foreach entry $patch_cells {
    lassign $entry name cell pins
    require {[dict exists $eco_forms $cell]} "patch cell $name is a $cell, which no spare kind takes"
    dict for {pin net} $pins {
        regexp {^(\w+)} $net - base
        if {$base in {clk rst_n}} {
            require {$cell eq "sg13g2_dfrbpq_1"} "$name reads $base"
        } elseif {$base in $port_names && [dict get $patch_ports $base] eq "input"} {
            set existing [$block findNet $eco_unit.$net]
            require {$existing ne "NULL"} "no net $eco_unit.$net for patch input $net"
            dict set bound $net $existing
        } elseif {![dict exists $new_nets $net]} {
            set label [expr {[string match _* $net] ? "patch[string trim $net _]" : $net}]
            require {[$block findNet $eco_unit.$label] eq "NULL"} "net $eco_unit.$label exists already"
            dict set new_nets $net [string map {[ \\[ ] \\]} $eco_unit.$label]
        }
    }
}

# Loads that the output takes over
set output_net ""
dict for {port direction} $patch_ports {
    if {$direction eq "output"} {
        require {$output_net eq ""} "the patch has more than one output"
        set output_net $port
    }
}
set moved_loads {}
foreach {pattern pin} $eco_output_loads {
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend moved_loads [$inst findITerm $pin]
        }
    }
}
require {[llength $moved_loads] > 0} "no loads match $eco_output_loads"

# FREE SPARES
# A spare is free while its output is open.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    if {[[$inst findITerm [output_pin $master]] getNet] eq "NULL" && [$master getName] ne $spare_tie} {
        dict set free [$inst getName] [list [$master getName] [center $inst]]
    }
}
puts "free spares: [dict size $free]"

# SITES OF THE FIXED ENDS
# Each patch net's fixed end: the driver of a bound net, the moved loads of the output.
set fixed [dict create]
dict for {net existing} $bound {
    set driver [net_driver $existing]
    require {$driver ne "NULL"} "[$existing getName] has no driver"
    dict lappend fixed $net [center $driver]
}
foreach iterm $moved_loads {
    dict lappend fixed $output_net [center [$iterm getInst]]
}

# MAPPING
# The free spares, the fixed ends and the kinds that each patch cell may take go to the
# mapper, which gives each patch cell a spare.
set sites [open $::env(FLOW_BUILD)/spare_eco_sites.txt w]
dict for {spare record} $free {
    puts $sites "spare $spare [lindex $record 0] [join [lindex $record 1]]"
}
dict for {net places} $fixed {
    foreach place $places {
        puts $sites "fixed $net [join $place]"
    }
}
dict for {cell forms} $eco_forms {
    set master [[ord::get_db] findMaster $cell]
    puts $sites "output $cell [output_pin $master]"
    if {[$master isSequential]} {
        puts $sites "sequential $cell"
    }
    foreach {spare map} $forms {
        puts $sites "form $cell $spare"
    }
}
puts $sites "ignore clk\nignore rst_n"
close $sites
puts [exec python3 [file dirname [info script]]/eco/map_patch.py --patch $::env(ECO_PATCH) \
    --sites $::env(FLOW_BUILD)/spare_eco_sites.txt --substitute [expr {round($eco_substitute_um * $dbu)}] --seed $eco_map_seed \
    --out $::env(FLOW_BUILD)/spare_eco_mapping.txt]
set stream [open $::env(FLOW_BUILD)/spare_eco_mapping.txt]
set mapping [dict create {*}[read $stream]]
close $stream

# LONG NETS
# A patch net whose ends lie far apart is driven through a free spare buffer by its
# driver, the longest nets first, because a single-strength gate is slow on such a wire.
set drivers [dict create]
set readers [dict create]
set taken [dict create]
foreach entry $patch_cells {
    lassign $entry name cell pins
    set spare [dict get $mapping $name]
    dict set taken $spare 1
    set place [lindex [dict get $free $spare] 1]
    set output [output_pin [[ord::get_db] findMaster $cell]]
    dict for {pin net} $pins {
        if {$net in {clk rst_n}} {
            continue
        } elseif {$pin eq $output} {
            dict set drivers $net $place
        } else {
            dict lappend readers $net $place
        }
    }
}
dict for {net existing} $bound {
    dict set drivers $net [center [net_driver $existing]]
}
foreach iterm $moved_loads {
    dict lappend readers $output_net [center [$iterm getInst]]
}
set long {}
dict for {net places} $readers {
    set ends [concat [list [dict get $drivers $net]] $places]
    set xs [lmap place $ends {lindex $place 0}]
    set ys [lmap place $ends {lindex $place 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $eco_buffer_span * $dbu} {
        lappend long [list $net $span]
    }
}
set buffered [dict create]
foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $long]] {
    lassign $item net span
    set driver [dict get $drivers $net]
    set best ""
    foreach master $eco_buffers {
        dict for {spare record} $free {
            if {[lindex $record 0] ne $master || [dict exists $taken $spare]} {
                continue
            }
            set gap [distance [lindex $record 1] $driver]
            if {$gap <= $eco_buffer_reach * $dbu && ($best eq "" || $gap < $best_gap)} {
                set best $spare
                set best_gap $gap
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best ne ""} {
        dict set taken $best 1
        dict set buffered $net $best
        regsub {^_?(\w+?)_?(\[\d+\])?$} $net {\1_far\2} far
        set far [string map {[ \\[ ] \\]} $eco_unit.[expr {[string match _* $net] ? "patch$far" : $far}]]
        require {[$block findNet $far] eq "NULL"} "net $far exists already"
        dict set new_nets $net/far $far
    }
    puts [format "long net %s: %.1f um, buffer %s" $net [expr {$span / double($dbu)}] [expr {$best eq "" ? "none free" : $best}]]
}

# SPARE CLOCK AND RESET
# Every patch register takes the nearest leaf of clk and the nearest reset net of the
# unit's registers that stay within the fanout limit. A leaf must clock flops alone,
# because the branches to the partitions and the leaves of the raised clock gates are
# also named as leaves and arrive 0.5 to 0.8 ns early.
set leaves {}
set resets {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    if {![string match $eco_unit.* [$inst getName]] || $clock eq "NULL" || $reset eq "NULL"} {
        continue
    }
    lappend resets [[$reset getNet] getName]
}
foreach net [$block getNets] {
    if {![regexp $eco_clock_leaves [$net getName]]} {
        continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || ![$master isSequential] || [$master findMTerm D] eq "NULL")} {
            set registers_only 0
        }
    }
    if {$registers_only} {
        lappend leaves [$net getName]
    }
}
set resets [lsort -unique $resets]

proc nearest_net {names place most} {
    set best ""
    set best_distance 0
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {[load_count $net] >= $most} {
            continue
        }
        set gap [distance [center [net_driver $net]] $place]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    require {$best ne ""} "no net within the fanout limit among [llength $names]"
    return $best
}

# RECONNECTION
# The patch's own nets are made, and each spare's inputs leave their tie nets for the
# patch nets. The tie nets that spares leave and the old net of the moved loads are
# rerouted with the rest.
global_route -start_incremental
set touched [dict create]
dict for {net name} $new_nets {
    dict set new_nets $net [odb::dbNet_create $block $name]
}
set report [open $::env(FLOW_BUILD)/eco_spares.rpt w]
foreach entry $patch_cells {
    lassign $entry name cell pins
    set inst [$block findInst [dict get $mapping $name]]
    set master [[$inst getMaster] getName]
    set map [dict get [dict get $eco_forms $cell] $master]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set connected {}
    foreach {spare_pin patch_pin} $map {
        set net [dict get $pins $patch_pin]
        if {$net eq "clk"} {
            set target [nearest_net $leaves [center $inst] $eco_fanout_most]
        } elseif {$net eq "rst_n"} {
            set target [nearest_net $resets [center $inst] $eco_fanout_most]
        } elseif {[dict exists $buffered $net]} {
            set target [dict get $new_nets $net/far]
        } elseif {[dict exists $bound $net]} {
            set target [dict get $bound $net]
        } else {
            set target [dict get $new_nets $net]
        }
        set iterm [$inst findITerm $spare_pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $target
        dict set touched [$target getName] 1
        lappend connected $spare_pin [$target getName]
    }
    set patch_output [output_pin [[ord::get_db] findMaster $cell]]
    set output [dict get $new_nets [dict get $pins $patch_output]]
    [$inst findITerm [output_pin [$inst getMaster]]] connect $output
    $inst setDoNotTouch $held
    dict set touched [$output getName] 1
    lassign [center $inst] x y
    puts $report [format "%s %s -> %s %s at %.1f %.1f: %s -> %s" $name $cell [$inst getName] $master \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $connected " "] [$output getName]]
}
dict for {net spare} $buffered {
    set inst [$block findInst $spare]
    set source [expr {[dict exists $bound $net] ? [dict get $bound $net] : [dict get $new_nets $net]}]
    set far [dict get $new_nets $net/far]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set input [$inst findITerm A]
    dict set touched [[$input getNet] getName] 1
    $input disconnect
    $input connect $source
    [$inst findITerm [output_pin [$inst getMaster]]] connect $far
    $inst setDoNotTouch $held
    dict set touched [$source getName] 1
    dict set touched [$far getName] 1
    lassign [center $inst] x y
    puts $report [format "buffer %s %s at %.1f %.1f: A %s -> %s" $spare [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$source getName] [$far getName]]
}
set output [dict get $new_nets [expr {[dict exists $buffered $output_net] ? "$output_net/far" : $output_net}]]
foreach iterm $moved_loads {
    dict set touched [[$iterm getNet] getName] 1
    puts $report "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [[$iterm getNet] getName] -> [$output getName]"
    $iterm disconnect
    $iterm connect $output
}
close $report

# Fanout of the nets that the patch reads
set over {}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {[load_count $net] > $eco_fanout_most} {
        lappend over "$name [load_count $net]"
    }
}
require {[llength $over] == 0} "nets over the fanout limit: [join $over {, }]"

# ROUTING
# Only the touched nets lose their wires. Cells, fill and decaps stay where they are.
foreach name [lsort [dict keys $touched]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_BUILD)/spare_eco_drc.rpt -droute_time_limit 1800 -verbose 1
set antenna_violations [check_antennas -report_file $::env(FLOW_BUILD)/spare_eco_antenna.rpt]

# CHECKS
require [check_macros] "illegal macro placement"
require {[spare_counts] eq [planned_spares $spare_islands]} "spares [spare_counts] differ from the plan"
report_spares kept
set report [open $::env(FLOW_BUILD)/final_cells.rpt w]
puts $report "spares [spare_counts]"
puts $report "spares used [dict size $mapping]"
close $report
set router_violations [router_violations $::env(FLOW_BUILD)/spare_eco_check.rpt]
puts "router violations: $router_violations, antenna violations: $antenna_violations"

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v
require {$router_violations == 0} "$router_violations router violations are left"
require {$antenna_violations == 0} "$antenna_violations antenna violations are left"

# REPORTS
read_extraction $::env(FLOW_BUILD)/final.spef
report_slack "extracted"
write_timing_report $::env(FLOW_BUILD)/final.rpt $router_violations $antenna_violations
write_clock_report $::env(FLOW_BUILD)/final_clock.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_worst_paths 20

# Paths through the patch
set patch_nets [get_nets [lmap net [dict values $new_nets] {$net getName}]]
set report [open $::env(FLOW_BUILD)/spare_eco_timing.rpt w]
foreach {corner delay} {slow max fast min shift_slow max shift_fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $patch_nets -group_path_count 1] 0]
    set line [format "%s %s %.3f %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $report $line
    puts "patch paths: $line"
}
close $report
report_checks -path_delay max -corner slow -through $patch_nets -fields {fanout cap slew} -digits 3
foreach corner {slow fast shift_slow shift_fast} {
    require {[sta::worst_slack -max -corner $corner] >= 0 && [sta::worst_slack -min -corner $corner] >= 0} \
        "timing is missed at the $corner corner"
}
