# The abstract writer gives the supply pins only their short shapes at the die edge and
# blocks TopMetal2 over the whole die. The block's supply pins are its TopMetal2 straps,
# so both pins take every strap, and the obstructions end at TopMetal1.
set strap_layer TopMetal2
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc strap_rects {net_name layer_name} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / $scale}] \
                    [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
            }
        }
    }
    return $rects
}

set straps [dict create]
foreach net {VDD VSS} {
    dict set straps $net [strap_rects $net $strap_layer]
    require {[llength [dict get $straps $net]] > 0} "no $strap_layer strap on $net"
}

set abstract [file join $views $design.abstract.lef]
write_abstract_lef -bloat_occupied_layers $abstract
set stream [open $abstract]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

set out {}
set pin ""
set skip 0
set in_obs 0
set replaced {}
set obstructed {}
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
    } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^  OBS$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^  END$} $line]} {
        set in_obs 0
        set skip 0
    }

    # supply pins
    if {[dict exists $straps $pin]} {
        if {[regexp {^    PORT$} $line]} {
            lappend out $line "      LAYER $strap_layer ;" {*}[dict get $straps $pin]
            lappend replaced $pin
            set skip 1
            continue
        }
        if {$skip && [regexp {^    END$} $line]} {
            set skip 0
        }
        if {$skip} {
            continue
        }
    }

    # obstructions
    if {$in_obs && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        set skip [expr {$layer eq $strap_layer}]
        if {!$skip} {
            lappend obstructed $layer
        }
    }
    if {$in_obs && $skip} {
        continue
    }
    lappend out $line
}
require {[lsort $replaced] eq {VDD VSS}} "supply pins found in the abstract: $replaced"
require {$obstructed eq $blocked_layers} "obstructions on $obstructed, not on $blocked_layers"

set stream [open [file join $views $design.lef] w]
puts $stream [join $out "\n"]
close $stream
puts "LEF: [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps on $strap_layer, obstructions on $obstructed"
