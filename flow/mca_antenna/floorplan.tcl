source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)

# SCAN FLOPS
# Flops are swapped before the core is sized, so that their area counts.
set swapped [replace_scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1} scan_en]
puts "scan flops: $swapped"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# MACROS BY KIND
# Symbol buffers are the single-port SRAMs and FFT banks the two-port ones. Of each pair
# the instance first by name goes to the north strip.
set buffers {}
set banks {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    switch -glob [$master getName] {
        RM_IHPSG13_1P_* { lappend buffers [$inst getName] }
        RM_IHPSG13_2P_* { lappend banks [$inst getName] }
        default { require 0 "no place planned for macro [$inst getName]" }
    }
}
set buffers [lsort $buffers]
set banks [lsort $banks]
require {[llength $buffers] == 2 && [llength $banks] == 2} "expected two symbol buffers and two FFT banks"

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height

# CORE AND DIE
# The outline was frozen with the RTL, so the core keeps its size and the netlist gives
# the utilization.
set site_width 0.48
set row_height 3.78
# Margins in whole tracks of both directions and in whole rows.
set margin_x 6.72
set margin_y 7.56
lassign $::env(FLOW_CORE_SIZE) core_width core_height
require {abs($core_width / $site_width - round($core_width / $site_width)) < 1e-6 &&
         abs($core_height / $row_height - round($core_height / $row_height)) < 1e-6} \
    "core $core_width x $core_height um is not in whole sites and rows"
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]

# The strips need the two macros side by side with a channel, and the band between
# the strips room for the logic.
set channel_least 40.0
set band_least 300.0
require {$core_width >= $buffer_width + $bank_width + $channel_least} "core too narrow for the macro strips"
require {$core_height >= 2 * $buffer_height + $band_least} "core too low for the logic band"

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# TRACKS
# Metal1 to Metal5 take the cells' grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO PLACEMENT
# North strip: symbol buffer 0 west, FFT bank A east, both against the core's top edge
# with pins facing south. The south strip is its mirror image, pins facing north.
set buffer_x $core_left
set bank_x [expr {$site_width * floor(($core_right - $bank_width) / $site_width)}]
place_macro -macro_name [lindex $buffers 0] -orientation R0 \
    -location [list $buffer_x [expr {$core_top - $buffer_height}]]
place_macro -macro_name [lindex $banks 0] -orientation R0 \
    -location [list $bank_x [expr {$core_top - $bank_height}]]
place_macro -macro_name [lindex $buffers 1] -orientation MX -location [list $buffer_x $core_bottom]
place_macro -macro_name [lindex $banks 1] -orientation MX -location [list $bank_x $core_bottom]

foreach name [concat $buffers $banks] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND HALOS
set halo 12.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channel between the two macros of a strip is closed on three sides. Cells placed
# there crowd its mouth, so only repair buffers may go in.
set band_bottom [expr {$core_bottom + $buffer_height}]
set band_top [expr {$core_top - $buffer_height}]
set channel_left [expr {$buffer_x + $buffer_width}]
foreach {bottom top} [list $core_bottom [expr {$core_bottom + $bank_height}] \
                          [expr {$core_top - $bank_height}] $core_top] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($bank_x * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# PINS
# The stream enters on the band's west edge and all other ports leave on its east edge,
# clear of the strips, whose macros block Metal1 to Metal4 beside them.
set pin_bottom [expr {$band_bottom + $halo}]
set pin_top [expr {$band_top - $halo}]
set west {}
set east {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match ant_* $name]} {
        lappend west $name
    } else {
        lappend east $name
    }
}
set_io_pin_constraint -pin_names $west -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names $east -region right:$pin_bottom-$pin_top
foreach bus {ant_iq ant_tag tap_power cmd_cell_id sts_tag} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary [lsearch -all -inline [concat $west $east] "$bus\\\[*"]]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# CHECKS
require [check_macros] "illegal macro placement"

save_stage floorplan
