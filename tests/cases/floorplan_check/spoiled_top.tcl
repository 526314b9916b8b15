# A placed top spoiled in three ways that the floorplan check must catch: the third
# partition mirrored in place, the last one moved 40 um south, which widens its
# channel to 70 um, and a spare flop spliced into a scan chain.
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

# The spare goes between a scan flop and the next one that its output feeds.
set spare [$block findInst spare_0_flop_0]
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [$scan_input getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL"} {
        set spliced [odb::dbNet_create $block spare_spliced]
        $scan_input connect $spliced
        [$spare findITerm Q] connect $spliced
        [$spare findITerm SCD] connect $net
        break
    }
}
