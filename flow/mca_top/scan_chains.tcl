# The clock port that a register's clock pin comes from, through buffers and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input ""
        foreach name {CLK A} {
            set pin [$cell findITerm $name]
            if {$pin ne "NULL"} {
                set input $pin
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The net on a port or pin, made if it has none.
proc net_of {terminal name} {
    set net [$terminal getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $terminal connect $net
    }
    return $net
}

# Stitch the scan flops of one clock into chains by location. Placement may have
# resized some, so a scan flop is any cell with a scan data pin. The flops are cut into
# as many vertical slices as chains. Each chain climbs the west half of its slice and
# comes back down the east half, so that it starts and ends by the scan pins on the
# south edge.
proc stitch_clock_chains {clock chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [clock_source $inst] eq $clock} {
            lappend flops $inst
        }
    }
    if {![llength $flops]} {
        error "no scan flop on clock $clock"
    }
    set xs [lmap inst $flops { lindex [$inst getLocation] 0 }]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - $left + 1) / [llength $chains]}]

    foreach chain $chains {
        set index [lsearch -exact $chains $chain]
        set slice_left [expr {$left + $index * $width}]
        set middle [expr {$slice_left + $width / 2.0}]
        set members {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            if {min([llength $chains] - 1, int(($x - $left) / $width)) != $index} {
                continue
            }
            set key [expr {$x < $middle ? $y : 4 * (1 << 30) - $y}]
            lappend members [list $key $x $inst]
        }
        set members [lsort -integer -index 1 $members]
        set members [lsort -integer -index 0 $members]

        # End the chain on a flop that drives no port and is no synchronizer's first
        # stage, so that the scan output carries no unsettled value.
        for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
            set inst [lindex $members $last 2]
            if {![llength [[[$inst findITerm Q] getNet] getBTerms]] &&
                ![string match *stage1* [$inst getName]]} {
                break
            }
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set source [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
        foreach member $members {
            set inst [lindex $member 2]
            [$inst findITerm SCD] connect $source
            set source [net_of [$inst findITerm Q] "[$inst getName]_scan"]
        }

        # The output port takes the last flop's net, and the tie cell that held it goes.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            $port disconnect
            odb::dbNet_destroy $tied
        }
        $port connect $source
        puts "scan chain $chain on $clock: [llength $members] flops"
    }
}
