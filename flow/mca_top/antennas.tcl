# PARTITION PIN ANTENNAS
# The partition's abstract carries no antenna values, so the checker cannot see what a
# top wire does to a gate across the partition edge. Every partition input gets a diode
# beside its pin, and every gate that a partition output drives gets one beside it. A
# diode already on the net within reach counts, so the proc can run again after repair.
proc protect_partition_pins {cell reach} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set added {}
    foreach inst [$block getInsts] {
        set kind [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* $kind]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set targets {}
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $reach / 2 : [$box xMax] + $reach / 2}]
                lappend targets [list $x $y]
            } else {
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {[$load isInputSignal] && ![[$gate getMaster] isBlock] &&
                        [[$gate getMaster] getName] ne $cell} {
                        lappend targets [$gate getLocation]
                    }
                }
            }
            foreach target $targets {
                lassign $target x y
                set covered 0
                foreach load [$net getITerms] {
                    if {[[[$load getInst] getMaster] getName] eq $cell} {
                        lassign [[$load getInst] getLocation] diode_x diode_y
                        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
                            set covered 1
                            break
                        }
                    }
                }
                if {$covered} {
                    continue
                }
                set name "partition_diode_[llength $added]_[$net getId]"
                while {[$block findInst $name] ne "NULL"} {
                    append name _
                }
                set diode [odb::dbInst_create $block $master $name]
                $diode setLocation [expr {round($x)}] [expr {round($y)}]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                lappend added $name
            }
        }
    }
    if {[llength $added]} {
        set_dont_touch $added
    }
    return [llength $added]
}
