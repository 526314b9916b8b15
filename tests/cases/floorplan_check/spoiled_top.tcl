# A placed top spoiled in two ways that the floorplan check must catch: the third
# partition mirrored in place, and the last one moved 40 um south, which widens its
# channel to 70 um.
set block [ord::get_db_block]
foreach {name orient shift} {u_ant2 MX 0 u_ant3 R0 -40} {
    set inst [$block findInst $name]
    set before [$inst getBBox]
    set left [$before xMin]
    set bottom [expr {[$before yMin] + $shift * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    set after [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
    $inst setPlacementStatus FIRM
}
