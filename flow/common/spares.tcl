# Spare cells for metal-only fixes, and decap fill before the last route.

# ISLAND MIX
# Kind, cell and count. Every input is tied low, the flops' clock and reset included,
# so that a spare flop holds 0.
set spare_mix {
    inv   sg13g2_inv_1     3
    nand2 sg13g2_nand2_1   4
    nor2  sg13g2_nor2_1    3
    aoi21 sg13g2_a21oi_1   2
    oai21 sg13g2_o21ai_1   2
    mux2  sg13g2_mux2_1    1
    xor2  sg13g2_xor2_1    1
    buf1  sg13g2_buf_1     2
    buf4  sg13g2_buf_4     2
    flop  sg13g2_sdfrbpq_1 2
}
set spare_tie sg13g2_tielo
# The kit's Liberty sets a fanout limit of 8, tie nets included.
set spare_tie_loads 8

# ISLAND SITES
# The core is cut into bins of the given pitch. A bin is a logic bin if placed cells fill
# at least least_fill of it, and it keeps clear of every macro by keep_out and of the
# boxes to avoid ({left bottom right top} in um). The islands take the densest logic
# bin and then, each in turn, the logic bin farthest from those taken.
proc spare_sites {islands pitch least_fill keep_out avoid} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {round($pitch * $dbu)}]
    set columns [expr {[$core dx] / $step}]
    set rows [expr {[$core dy] / $step}]

    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set margin [expr {round($keep_out * $dbu)}]
            lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach box $avoid {
        lappend blocked [lmap value $box {expr {round($value * $dbu)}}]
    }

    # Cell area of each bin
    set area [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {($x - [$core xMin]) / $step}]
        set row [expr {($y - [$core yMin]) / $step}]
        if {$column >= $columns || $row >= $rows} {
            continue
        }
        dict incr area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
    }

    set candidates {}
    foreach bin [dict keys $area] {
        lassign $bin column row
        set x0 [expr {[$core xMin] + $column * $step}]
        set y0 [expr {[$core yMin] + $row * $step}]
        set x1 [expr {$x0 + $step}]
        set y1 [expr {$y0 + $step}]
        if {[dict get $area $bin] < $least_fill * $step * $step} {
            continue
        }
        set clear 1
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend candidates [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [dict get $area $bin]]
        }
    }
    if {[llength $candidates] < $islands} {
        error "only [llength $candidates] logic bins for $islands spare islands"
    }

    # Farthest-point choice
    set candidates [lsort -integer -decreasing -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $candidates]]]
    set sites [list [lrange [lindex $candidates 0] 0 1]]
    set nearest {}
    foreach candidate $candidates {
        lappend nearest 1e30
    }
    while {[llength $sites] < $islands} {
        lassign [lindex $sites end] sx sy
        set best -1
        set best_distance -1
        set index 0
        foreach candidate $candidates distance $nearest {
            lassign $candidate x y
            set distance [expr {min($distance, hypot($x - $sx, $y - $sy))}]
            lset nearest $index $distance
            if {$distance > $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lappend sites [lrange [lindex $candidates $best] 0 1]
    }
    return $sites
}

# SPARE ISLANDS
# Islands go down after the scan chains are stitched, so that no chain takes a spare
# flop, and before legalization, which spreads each island around its site. Spare
# flops stay free of dont_touch, because the clock tree builder stops on such a flop.
proc place_spares {islands pitch least_fill keep_out avoid} {
    global spare_mix spare_tie spare_tie_loads
    set db [ord::get_db]
    set block [ord::get_db_block]
    set held {}
    set island 0
    foreach site [spare_sites $islands $pitch $least_fill $keep_out $avoid] {
        lassign $site x y
        set inputs {}
        foreach {kind cell count} $spare_mix {
            set master [$db findMaster $cell]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$n]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        lappend inputs [$inst findITerm [$mterm getName]]
                    }
                }
                if {![$master isSequential]} {
                    lappend held [$inst getName]
                }
            }
        }

        # Ties
        set tie_master [$db findMaster $spare_tie]
        set output [lindex [lmap mterm [$tie_master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else { continue }
        }] 0]
        for {set first 0; set n 0} {$first < [llength $inputs]} {incr first $spare_tie_loads; incr n} {
            set tie [odb::dbInst_create $block $tie_master spare_${island}_tie_$n]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block spare_${island}_low_$n]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
                $iterm connect $net
            }
            lappend held [$tie getName]
        }
        incr island
    }
    set_dont_touch $held
    return $island
}

# SPARE COUNT
# Spares by cell, as a sorted list of cell and count, ties included.
proc spare_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return [lsort -index 0 [lmap {cell count} $counts {list $cell $count}]]
}

# The count that the mix gives for a number of islands.
proc planned_spares {islands} {
    global spare_mix spare_tie spare_tie_loads
    set counts [dict create]
    set inputs 0
    foreach {kind cell count} $spare_mix {
        dict incr counts $cell [expr {$count * $islands}]
        set master [[ord::get_db] findMaster $cell]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs $count
            }
        }
    }
    dict incr counts $spare_tie [expr {$islands * (($inputs + $spare_tie_loads - 1) / $spare_tie_loads)}]
    return [lsort -index 0 [lmap {cell count} $counts {list $cell $count}]]
}

proc report_spares {label} {
    set total 0
    foreach pair [spare_counts] {
        incr total [lindex $pair 1]
    }
    puts "spares $label: $total cells, [join [lmap pair [spare_counts] {join $pair " "}] {, }]"
}

# SETUP CHECK
# The timer lists the spare flops' tied clock pins as unclocked. Those pins are taken out
# of its report, and every other fault is kept.
proc setup_faults {} {
    with_output_to_variable report {
        check_setup -verbose
    }
    set faults {}
    set unclocked {}
    set listing 0
    foreach line [split $report \n] {
        if {[string match "*unclocked register/latch pins*" $line]} {
            set listing 1
            continue
        }
        if {$listing && [string match "  *" $line]} {
            if {![string match spare_*_flop_*/CLK [string trim $line]]} {
                lappend unclocked [string trim $line]
            }
            continue
        }
        set listing 0
        lappend faults $line
    }
    if {[llength $unclocked]} {
        lappend faults "unclocked register pins: [join $unclocked {, }]"
    }
    return [string trim [join $faults \n]]
}

# DECAPS
# Decaps go into every gap that takes one, before the last detailed route, so that the
# router sees them. The filler placer must close each gap, so fill cells take the rest
# and are taken out again, and the plain fill after routing closes the gaps.
proc place_decaps {decaps fills} {
    filler_placement -prefix decap_ [concat $decaps $fills]
    set counts [dict create]
    foreach cell $decaps {
        dict set counts $cell 0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match decap_* [$inst getName]]} {
            continue
        }
        set cell [[$inst getMaster] getName]
        if {$cell in $decaps} {
            dict incr counts $cell
        } else {
            odb::dbInst_destroy $inst
        }
    }
    return $counts
}
