source [file dirname [info script]]/../mca_top/settings.tcl

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set top [expr {$level ne "mca_antenna"}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# A test case may spoil the design before it is judged.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}

set passed 0
set failed 0
proc verdict {item ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $::level:$item  $detail"
    } else {
        incr ::failed
        puts "FAIL $::level:$item  $detail"
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# MACROS
set partitions {}
set srams {}
set macro_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        if {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            set box [$inst getBBox]
            lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
        }
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    if {[string match RM_IHPSG13_* [$master getName]]} {
        lappend srams $inst
    } else {
        lappend partitions $inst
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# UTILIZATION
# Standard cells and macros over the core of the partition's floorplan, the only item
# judged at that stage.
if {$stage eq "floorplan"} {
    set target $::env(CHECK_UTILIZATION)
    set tolerance 2.0
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    verdict utilization [expr {$level eq "mca_antenna" && abs($utilization - $target) <= $tolerance}] \
        [format "%.1f%% against %.0f%% within %.1f points" $utilization $target $tolerance]
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# PARTITIONS
if {$top} {
    set masters [lsort -unique [lmap inst $partitions { [$inst getMaster] getName }]]
    verdict partitions [expr {[llength $partitions] == 4 && [llength $masters] == 1}] \
        "[llength $partitions] instances of $masters"
    foreach inst $partitions {
        verdict orientation/[$inst getName] [expr {[$inst getOrient] eq "R0" && [$inst isFixed]}] \
            "[$inst getOrient], [$inst getPlacementStatus]"
    }

    # One column against the stream strip, north to south by name, with narrow channels.
    set column [lsort -integer -decreasing -index 1 [lmap inst $partitions { list [$inst getName] [[$inst getBBox] yMin] $inst }]]
    set lefts [lsort -unique [lmap entry $column { [[lindex $entry 2] getBBox] xMin }]]
    verdict column [expr {[llength $lefts] == 1 && [um [lindex $lefts 0]] >= $stream_strip - 0.01}] \
        "west edges at [lmap x $lefts { um $x }] um"
    set order [lmap entry $column { lindex $entry 0 }]
    verdict order [expr {$order eq [lsort -dictionary $order]}] "north to south: $order"
    for {set i 1} {$i < [llength $column]} {incr i} {
        set upper [[lindex $column [expr {$i - 1}] 2] getBBox]
        set lower [[lindex $column $i 2] getBBox]
        set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
        verdict channel/[lindex $column $i 0] [expr {$gap > 0 && $gap <= $channel_most}] \
            [format "%.2f um, at most %.0f" $gap $channel_most]
    }

    # FILL
    # Cells by their centre and SRAMs over the column east of the partitions and over
    # each channel, for the sizing of the floorplan. These lines are not judged.
    proc area_within {x0 y0 x1 y1} {
        set sum 0.0
        foreach cell $::cells {
            lassign $cell x y area
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set sum [expr {$sum + $area}]
            }
        }
        return $sum
    }
    set east [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] xMax }]]
    set x0 [expr {$east + round($column_gap * $dbu)}]
    set x1 [expr {[$die xMax] - round($east_margin * $dbu)}]
    set sram_area 0.0
    foreach inst $srams {
        set sram_area [expr {$sram_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set column_cells [area_within $x0 [$die yMin] $x1 [$die yMax]]
    set width [um [expr {$x1 - $x0}]]
    set height [um [$die dy]]
    puts [format "fill column  %.0f um2 of cells and %.0f um2 of SRAM over %.2f by %.2f um, %.1f%%" \
        $column_cells $sram_area $width $height [expr {100.0 * ($column_cells + $sram_area) / ($width * $height)}]]
    for {set i 1} {$i < [llength $column]} {incr i} {
        set upper [[lindex $column [expr {$i - 1}] 2] getBBox]
        set lower [[lindex $column $i 2] getBBox]
        set channel_cells [area_within [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
        set width [um [$lower dx]]
        set height [um [expr {[$upper yMin] - [$lower yMax]}]]
        puts [format "fill channel/%s  %.0f um2 of cells over %.2f by %.2f um, %.1f%%" [lindex $column $i 0] \
            $channel_cells $width $height [expr {$height > 0 ? 100.0 * $channel_cells / ($width * $height) : 0.0}]]
    }
}

# KEEP-OUTS
# No placement row comes nearer than the least halo to any macro.
set halo_least 5.0
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    set reach [expr {round($halo_least * $dbu) - 1}]
    set crowded 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $reach && [$rbox xMax] > [$box xMin] - $reach &&
            [$rbox yMin] < [$box yMax] + $reach && [$rbox yMax] > [$box yMin] - $reach} {
            incr crowded
        }
    }
    verdict keep_out/[$inst getName] [expr {$crowded == 0}] "$crowded rows within $halo_least um"
}

# SRAM ORIENTATION
# The kit's SRAMs have their pins on the lower edge: R0 faces south, MX faces north.
# Every SRAM must face the logic between the two strips or banks.
foreach inst $srams {
    set box [$inst getBBox]
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
    set wanted [expr {$north ? "R0" : "MX"}]
    verdict sram/[$inst getName] [expr {[$inst getOrient] eq $wanted && [$inst isFixed]}] \
        "[$inst getOrient] [expr {$north ? {north} : {south}}] of the middle, wanted $wanted"
}

# PIN SIDES
proc side_of {port} {
    set box [$port getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
proc planned_side {name} {
    if {$::level eq "mca_antenna"} {
        return [expr {[string match ant_* $name] ? "west" : "east"}]
    }
    switch -glob $name {
        ant* { return west }
        res_* { return east }
        ring_* { return north }
        default { return south }
    }
}
set misplaced {}
set outside_band {}
set band_low [$core yMin]
set band_high [$core yMax]
if {$level eq "mca_antenna"} {
    foreach inst $srams {
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2 > $middle} {
            set band_high [expr {min($band_high, [$box yMin])}]
        } else {
            set band_low [expr {max($band_low, [$box yMax])}]
        }
    }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    if {[side_of $port] ne [planned_side $name]} {
        lappend misplaced "$name:[side_of $port]"
        continue
    }
    set box [$port getBBox]
    if {$level eq "mca_antenna" && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
        lappend outside_band $name
    }
    if {$top && [regexp {^ant(\d+)_} $name -> k]} {
        set owner [lindex $column $k 2]
        set span [$owner getBBox]
        if {[$box yMin] < [$span yMin] || [$box yMax] > [$span yMax]} {
            lappend outside_band $name
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] off their edge [lrange $misplaced 0 9]"
verdict pin_spans [expr {![llength $outside_band]}] \
    "[llength $outside_band] outside the band or their partition [lrange $outside_band 0 9]"

# ROUTING LAYERS
set highest [expr {$top ? $top_signal_layer : $partition_top_signal_layer}]
set top_level [[$tech findLayer $highest] getRoutingLevel]
set set_level [$block getMaxRoutingLayer]
set set_name [expr {$set_level > 0 ? [[$tech findRoutingLayer $set_level] getName] : "unset"}]
verdict routing_layers [expr {$set_level == $top_level && [$block getMinRoutingLayer] >= 1}] \
    "signals up to $set_name, wanted $highest"
set high_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$port getName]
            }
        }
    }
}
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $highest"

# SCAN CHAINS
# Each chain runs from scan_in[k] through the flops' SCD and Q pins to scan_out[k],
# through repair buffers only. Every scan flop lies on exactly one chain, and every
# chain stays on one clock.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input {A CLK} {
                    set pin [[$iterm getInst] findITerm $input]
                    if {$pin ne "NULL"} {
                        set next [$pin getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}
# The scan inputs and scan outputs that a net reaches through buffers.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach port [$current getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [$port getName]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $found
}

set chains [expr {$top ? {8 clk 9 clk 10 ring_clk} : {0 clk 1 clk}}]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_flops [$inst getName]
    }
}
set seen [dict create]
foreach {chain clock} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set clocks {}
    set ending ""
    set fault ""
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        set fault "scan_in\[$chain\] drives nothing"
    } else {
        set loads [scan_loads [$port getNet]]
        while {$fault eq ""} {
            if {[llength $loads] != 1} {
                set fault "fans out to [llength $loads] scan loads after $length flops"
                break
            }
            set load [lindex $loads 0]
            if {[string match scan_out* $load]} {
                set ending $load
                break
            }
            if {[dict exists $seen [$load getName]]} {
                set fault "[$load getName] lies on two chains or a loop"
                break
            }
            dict set seen [$load getName] $chain
            incr length
            lappend clocks [clock_port $load]
            set loads [scan_loads [[$load findITerm Q] getNet]]
        }
    }
    set clocks [lsort -unique $clocks]
    if {$fault eq "" && $ending ne "scan_out\[$chain\]"} {
        set fault "ends at $ending"
    }
    if {$fault eq "" && ($length == 0 || $clocks ne [list $clock])} {
        set fault "$length flops on clocks {$clocks}, wanted $clock"
    }
    verdict scan_chain/$chain [expr {$fault eq ""}] [expr {$fault eq "" ? "$length flops on $clock" : $fault}]
}
# Spare flops stay off the chains, and every other scan flop is on one.
set spares [lsearch -all -inline -glob $scan_flops spare_*]
set functional [lsearch -all -inline -not -glob $scan_flops spare_*]
set loose [lmap name $functional { expr {[dict exists $seen $name] ? [continue] : $name} }]
verdict scan_cover [expr {[llength $functional] > 0 && ![llength $loose]}] \
    "[llength $functional] scan flops, [llength $loose] on no chain [lrange $loose 0 4]"
set chained [lmap name $spares { expr {[dict exists $seen $name] ? $name : [continue]} }]
verdict scan_spares [expr {![llength $chained]}] \
    "[llength $spares] spare flops, [llength $chained] on a chain [lrange $chained 0 4]"

# TOPMETAL2 SPACING
# The kit's TM2.bR: lines wider than 5 um that run side by side for more than 50 um
# keep 5 um apart. The top's supply straps are the only TopMetal2 shapes.
if {$top} {
    set tm2 [$tech findLayer TopMetal2]
    set boxes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $tm2 && ![$box isVia]} {
                    lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set close 0
    set least 1e9
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes $i] y0 y1 x0 x1
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            lassign [lindex $boxes $j] v0 v1 u0 u1
            if {$v0 - $y1 >= round($tm2_spacing_wide * $dbu) * 4} {
                break
            }
            set run [expr {min($x1, $u1) - max($x0, $u0)}]
            set wide [expr {max($y1 - $y0, $v1 - $v0) > round($tm2_spacing_wide * $dbu)}]
            set gap [expr {$v0 - $y1}]
            if {$gap > 0 && $wide && $run > round(50 * $dbu)} {
                set least [expr {min($least, $gap)}]
                if {$gap < round($tm2_spacing_wide * $dbu)} {
                    incr close
                }
            }
        }
    }
    verdict tm2_spacing [expr {[llength $boxes] > 0 && $close == 0}] \
        [format "%d TopMetal2 shapes, %d pairs closer than %.1f um, least gap %.2f um" \
            [llength $boxes] $close $tm2_spacing_wide [um $least]]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
