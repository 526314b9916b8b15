# Macros must lie inside the core, on the manufacturing grid, fixed and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        foreach coordinate [list [$box xMin] [$box yMin]] {
            if {$coordinate % $grid} {
                puts "macro $name is off the manufacturing grid"
                incr faults
            }
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "macros [$first getName] and [$second getName] overlap"
                incr faults
            }
        }
    }
    puts "macros checked: [llength $macros], faults: $faults"
    return [expr {$faults == 0}]
}

# One line a path: slack, logic levels, startpoint and endpoint.
proc report_worst_paths {count} {
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_full_name [$pin instance]]
            if {$cell ni $cells} {
                lappend cells $cell
            }
        }
        puts [format "%8.3f %4d  %s -> %s" [get_property $path slack] [expr {[llength $cells] - 2}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
