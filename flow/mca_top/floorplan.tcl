source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source [file dirname [info script]]/settings.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)

set block [ord::get_db_block]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap {value step} {
    return [expr {$step * round($value / $step)}]
}

# MACROS BY KIND
# Hardened partitions are the block masters that are no SRAM. The profile banks are
# the 1024-word SRAMs, each with one 512-word SRAM when NUM_CELLS is above 16.
set partitions {}
set banks {}
set extensions {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    switch -glob [$master getName] {
        RM_IHPSG13_1P_1024x32_* { lappend banks [$inst getName] }
        RM_IHPSG13_1P_512x32_* { lappend extensions [$inst getName] }
        RM_IHPSG13_* { require 0 "no place planned for SRAM [$inst getName]" }
        default { lappend partitions [$inst getName] }
    }
}
set partitions [lsort -dictionary $partitions]
set banks [lsort -dictionary $banks]
set extensions [lsort -dictionary $extensions]
require {[llength $partitions] == 4} "expected four partitions, found [llength $partitions]"
require {[llength $banks] == 2} "expected two profile banks, found [llength $banks]"
require {[llength $extensions] in {0 2}} "expected no or two bank extensions, found [llength $extensions]"

proc master_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size [lindex $partitions 0]] partition_width partition_height
lassign [master_size [lindex $banks 0]] bank_width bank_height
require {$bank_width + 2 * $macro_halo <= $column_width} "profile SRAM wider than the column"

# DIE AND CORE
# The partitions stand in one column against the stream strip; the top's own column
# lies east of them, with a gap for the wires that leave the partitions' east pins.
set partition_left $stream_strip
set partition_right [expr {$partition_left + $partition_width}]
set column_left [snap [expr {$partition_right + $column_gap}] $site_width]
set column_right [expr {$column_left + $column_width}]
set die_width [snap [expr {$column_right + $east_margin}] $site_width]
set die_height [snap [expr {2 * $end_margin + 4 * $partition_height + 3 * $channel}] $row_height]
set core_left $core_margin
set core_bottom $row_height
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $row_height}]
puts [format "die %.2f x %.2f um, partitions %.2f x %.2f um, column %.2f to %.2f um" \
    $die_width $die_height $partition_width $partition_height $column_left $column_right]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# Metal1 to Metal5 take the cells' grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# PARTITIONS
# The first partition by name is placed at the north, so that each stream enters its
# own partition straight from the west edge.
set partition_top [expr {$die_height - $end_margin}]
set partition_bottoms {}
foreach name $partitions {
    set bottom [snap [expr {$partition_top - $partition_height}] 0.005]
    place_macro -macro_name $name -orientation R0 -location [list $partition_left $bottom] -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend partition_bottoms $bottom
    set partition_top [expr {$bottom - $channel}]
}

# PROFILE BANKS
# The band at mid-height holds the combiner, sequencer, metrics and results. Bank 0
# stands north of it with pins facing south, bank 1 south of it with pins facing north.
# A 512-word extension goes on the far side of its bank, pins also towards the band.
set band_height [expr {max(300.0, $cell_area / ($column_width * $logic_density))}]
set middle [expr {$die_height / 2.0}]
set band_bottom [snap [expr {$middle - $band_height / 2.0}] $row_height]
set band_top [snap [expr {$middle + $band_height / 2.0}] $row_height]
set bank_left [snap [expr {$column_left + ($column_width - $bank_width) / 2.0}] $site_width]
puts [format "logic band %.2f to %.2f um for %.0f um2 of cells" $band_bottom $band_top $cell_area]

set north_bottom [expr {$band_top + $macro_halo}]
set south_top [expr {$band_bottom - $macro_halo}]
place_macro -macro_name [lindex $banks 0] -orientation R0 -location [list $bank_left $north_bottom] -exact
place_macro -macro_name [lindex $banks 1] -orientation MX \
    -location [list $bank_left [expr {$south_top - $bank_height}]] -exact
if {[llength $extensions]} {
    lassign [master_size [lindex $extensions 0]] extension_width extension_height
    set stack_gap $extension_gap
    place_macro -macro_name [lindex $extensions 0] -orientation R0 \
        -location [list $bank_left [expr {$north_bottom + $bank_height + $stack_gap}]] -exact
    place_macro -macro_name [lindex $extensions 1] -orientation MX \
        -location [list $bank_left [expr {$south_top - $bank_height - $stack_gap - $extension_height}]] -exact
}
foreach name [concat $banks $extensions] {
    [$block findInst $name] setPlacementStatus FIRM
}

# HALOS AND ROWS
foreach name [concat $partitions $banks $extensions] {
    odb::dbBox_create [$block findInst $name] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between partitions and the ends of their column hold no cells, so that
# the placer does not strand logic there, far from the column.
set keep_outs {}
set previous $die_height
foreach bottom $partition_bottoms {
    lappend keep_outs [list [expr {$bottom + $partition_height}] $previous]
    set previous $bottom
}
lappend keep_outs [list 0 $previous]
foreach span $keep_outs {
    lassign $span low high
    odb::dbBlockage_create $block [dbu $partition_left] [dbu $low] \
        [dbu [expr {$partition_right + $macro_halo}]] [dbu $high]
}

# PINS
# Each stream port is placed level with the partition pin that it feeds, so that its
# buffer in the strip joins the two by a straight wire.
proc pin_side {name} {
    switch -glob $name {
        ant* { return west }
        res_* { return east }
        ring_* { return north }
        default { return south }
    }
}
proc partition_pin_y {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                return [um $y]
            }
        }
    }
    return {}
}

set sides [dict create west {} east {} north {} south {}]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    dict lappend sides [pin_side [$port getName]] [$port getName]
}

foreach name [dict get $sides west] {
    set y [partition_pin_y [$block findBTerm $name]]
    require {$y ne ""} "stream port $name reaches no partition pin"
    place_pin -pin_name $name -layer $pin_layer_across -location [list 0 $y] -force_to_die_boundary
}

proc place_row {names side center pitch layer} {
    set names [lsort -dictionary $names]
    set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
    set die [[ord::get_db_block] getDieArea]
    foreach name $names {
        switch $side {
            east { set location [list [um [$die xMax]] $start] }
            north { set location [list $start [um [$die yMax]]] }
            south { set location [list $start 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}
set column_middle [expr {($column_left + $column_right) / 2.0}]
place_row [dict get $sides east] east $middle $pin_pitch $pin_layer_across
place_row [dict get $sides north] north $column_middle $pin_pitch $pin_layer_up
# The clock pin takes the middle of the south row, where the trunk starts up the column.
set south [lsearch -all -inline -not -exact [dict get $sides south] clk]
set half [expr {[llength $south] / 2}]
set south [concat [lrange [lsort -dictionary $south] 0 [expr {$half - 1}]] clk [lrange [lsort -dictionary $south] $half end]]
set start [expr {$column_middle - $pin_pitch * ([llength $south] - 1) / 2.0}]
foreach name $south {
    place_pin -pin_name $name -layer $pin_layer_up -location [list $start 0] -force_to_die_boundary
    set start [expr {$start + $pin_pitch}]
}

# SCAN FLOPS
set swapped [replace_scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1} scan_en]
puts "scan flops: $swapped"

# UNIT REGIONS
# The ring node, the configuration hand-over and the ring reset synchronizer stand at
# the north end of the column, by the ring pins; the main reset synchronizer at the
# south end, by its pin. A derivative may hold units at mid-height too, east units by
# the result pins beside the others. The regions are made after the scan swap, which creates the
# flops anew.
proc hold_units {name patterns left bottom right top} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    puts "region $name: $count instances"
    require {$count > 0 && [llength [$region getRegionInsts]] == $count} "no instance matches the units of region $name"
}
hold_units north_units $north_units $column_left [expr {$core_top - $end_region_height}] $column_right $core_top
if {[llength $south_units]} {
    hold_units south_units $south_units $column_left $core_bottom $column_right [expr {$core_bottom + $end_region_height}]
}
set middle_right $column_right
if {[llength $east_units]} {
    set middle_right [expr {$column_right - $east_region_width}]
    hold_units east_units $east_units $middle_right [expr {$middle - $end_region_height / 2.0}] \
        $column_right [expr {$middle + $end_region_height / 2.0}]
}
if {[llength $middle_units]} {
    hold_units middle_units $middle_units $column_left [expr {$middle - $end_region_height / 2.0}] \
        $middle_right [expr {$middle + $end_region_height / 2.0}]
}

# EXTENSION READ REGISTERS
# An extension's pins face the back of its bank, so its read registers stand in the gap
# between the two, at the pins, and the wire round the bank comes after them.
if {[llength $extensions]} {
    set bank_right [expr {$bank_left + $bank_width}]
    set north_gap [list [expr {$north_bottom + $bank_height + $macro_halo}] \
        [expr {$north_bottom + $bank_height + $stack_gap - $macro_halo}]]
    set south_gap [list [expr {$south_top - $bank_height - $stack_gap + $macro_halo}] \
        [expr {$south_top - $bank_height - $macro_halo}]]
    foreach bank {0 1} gap [list $north_gap $south_gap] {
        lassign $gap low high
        set pattern "u_profile.g_bank\\\\\\\[$bank\\\\\\\].g_extension.extension_data*"
        hold_units extension_registers_$bank [list $pattern] $bank_left $low $bank_right $high
    }
}

# CHECKS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set die [$block getDieArea]
    require {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] &&
             [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]} "[$inst getName] lies outside the die"
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    require {[$port getFirstPinPlacementStatus] ne "NONE"} "port [$port getName] is not placed"
}

save_stage floorplan
