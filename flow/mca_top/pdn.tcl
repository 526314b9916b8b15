source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl
load_stage floorplan

set block [ord::get_db_block]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The column starts east of the placed partitions.
set partition_right 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        set partition_right [expr {max($partition_right, [um [[$inst getBBox] xMax]])}]
    }
}
set core_left [um [[$block getCoreArea] xMin]]
set column_left [expr {$partition_right + $column_gap}]

# CORE GRID
# Rails on Metal1 and TopMetal1 straps over the cells of the strip and the column,
# joined by TopMetal2 straps that cross the whole die, partitions included. The strip
# gets one pair of TopMetal1 straps between its pins and the partitions' halo.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing 4.0 \
    -pitch $tm1_pitch -offset 4.0 -number_of_straps 2
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset [expr {round($column_left - $core_left + $tm1_pitch / 4.0)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
    -offset [expr {$tm2_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and join
# the TopMetal1 straps of the column above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION GRID
# A partition brings its own grid up to TopMetal1 straps, its supply pins. The top only
# drops vias where its TopMetal2 straps cross them.
define_pdn_grid -name partition -macro -cells {mca_antenna} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# SUPPLY PINS
# The block is fed at the ends of its TopMetal2 straps on the west and east edges,
# where the grid builder makes the supply pins of straps that reach the boundary.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set ends [dict create west 0 east 0]
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            require {[[$box getTechLayer] getName] eq "TopMetal2"} "$net_name has a pin off TopMetal2"
            if {[$box xMin] == [$die xMin]} {
                dict incr ends west
            } elseif {[$box xMax] == [$die xMax]} {
                dict incr ends east
            } else {
                require 0 "$net_name has a pin inside the die"
            }
        }
    }
    puts "$net_name supply pins: [dict get $ends west] west, [dict get $ends east] east"
    require {[dict get $ends west] > 0 && [dict get $ends west] == [dict get $ends east]} \
        "$net_name straps do not end in pins on both edges"
}

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage pdn
