# Scan insertion by database edits, as the router has no scan commands of its own.

# Replace each flip-flop of the list by its mux-D scan twin, with the scan enable on SCE.
# Pairs are plain and scan master; a scan master that synthesis used already is named
# twice and gets the enable in place of its tie. SCD stays open until the chains are
# stitched after global placement.
proc replace_scan_flops {pairs enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $pairs $master]} {
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net ne "NULL" && ![$iterm isSpecial] && $pin ni {SCE SCD}} {
                lappend pins $pin $net
            }
        }
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block [$db findMaster [dict get $pairs $master]] $name]
        foreach {pin net} $pins {
            [$new findITerm $pin] connect $net
        }
        [$new findITerm SCE] connect $enable
        incr count
    }

    # Tie cells left without a load go.
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] &&
                [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }
    return $count
}

# Stitch the scan flops into chains by location. The flops are dealt out from west
# to east in equal shares, and each share is walked in a snake over bands of the
# given height.
proc stitch_scan_chains {scan_masters in_port out_port chains band_height} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band [ord::microns_to_dbu $band_height]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $scan_masters [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set share [expr {([llength $flops] + $chains - 1) / $chains}]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set members {}
        foreach flop [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {
            lassign $flop x y inst
            set row [expr {($y - [$core yMin]) / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend members [list $row $key $inst]
        }
        set members [lsort -integer -index 1 $members]
        set members [lsort -integer -index 0 $members]

        # End the chain on a flop whose output is no port, so that the port keeps a net of its own.
        for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
            if {![llength [[[[lindex $members $last 2] findITerm Q] getNet] getBTerms]]} {
                break
            }
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set source [[$block findBTerm "${in_port}\[$chain\]"] getNet]
        foreach member $members {
            set inst [lindex $member 2]
            [$inst findITerm SCD] connect $source
            set source [[$inst findITerm Q] getNet]
        }

        # The output port takes the last flop's net, and the constant it had goes.
        set port [$block findBTerm "${out_port}\[$chain\]"]
        set tied [$port getNet]
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        $port connect $source
        odb::dbNet_destroy $tied
        puts "scan chain $chain: [llength $members] flops"
    }
}
