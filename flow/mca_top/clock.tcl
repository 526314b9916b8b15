# CLOCK MEASURES
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Partitions are the block masters that are no SRAM.
proc partition_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Late arrival at each partition clock port, slow corner.
proc branch_arrivals {} {
    set arrivals {}
    foreach name [partition_names] {
        lappend arrivals [get_property [get_pins $name/clk] arrival_max_rise]
    }
    return $arrivals
}

# Late arrival at the clock pins of the top's registers, clock gates and SRAMs left out.
proc top_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [string match *lgcp* [get_property $inst ref_name]]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# The earliest and latest of the top's registers, whose mean is the middle of their spread.
proc top_span {clock} {
    set arrivals [top_arrivals $clock]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The middle of the insertion window, where the top's chain puts the middle of its
# registers' spread.
proc window_center {} {
    global insertion_window
    return [mean $insertion_window]
}

# The partition's clock tree path from its slow view: the mean of the shortest and the
# longest, at the slew that the branch brings to its port.
proc partition_tree_path {} {
    set slew [get_property [get_pins [lindex [partition_names] 0]/clk] slew_max_rise]
    foreach lib $::env(FLOW_SLOW_LIBS) {
        if {[string match *mca_antenna* [file tail $lib]]} {
            set stream [open $lib]
            set text [read $stream]
            close $stream
        }
    }
    require {[info exists text]} "no slow view of the partition"
    set start [string first {pin("clk")} $text]
    set end [string first {pin(} $text [expr {$start + 5}]]
    set clock_pin [string range $text $start $end]
    set values {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $kind]
        require {[regexp $pattern $clock_pin match template table]} "the partition's view has no $kind clock tree path"
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
        require {[regexp $pattern $text match index]} "the partition's view has no template $template"
        set index [split $index ,]
        set table [split $table ,]
        set value [lindex $table end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set low [lindex $index [expr {$i - 1}]]
                set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
                set value [expr {[lindex $table [expr {$i - 1}]] * (1 - $share) + [lindex $table $i] * $share}]
                break
            }
        }
        lappend values $value
    }
    return [mean $values]
}

# PADDING
# Padding cells stand by the clock pin. Those behind the trunk's first buffer delay the
# four branches, and those ahead of the top's tree delay its registers. A chain changes
# by the delay that one cell adds, measured on placement estimates.
proc clock_pads {name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_pad_${name}* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc pad_chain {net name location count} {
    global pad_cell
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $pad_cell -net $net -location $location \
            -buffer_name clock_pad_$name -net_name clock_pad_$name
    }
}

# A padding cell goes, and its loads return to the net that feeds it.
proc remove_pad {name} {
    set pad [[ord::get_db_block] findInst $name]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    odb::dbInst_destroy $pad
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Changes the named chain after the driver of net by the delay given, and returns the
# count of cells added, or removed if negative.
proc pad_by {net name location delay measure} {
    set existing [clock_pads $name]
    estimate_parasitics -placement
    set before [mean [{*}$measure]]
    pad_chain $net $name $location 1
    estimate_parasitics -placement
    set step [expr {[mean [{*}$measure]] - $before}]
    require {$step > 0.01} [format "a padding cell adds only %.3f ns" $step]
    set count [expr {round($delay / $step)}]
    if {$count > 0} {
        pad_chain $net $name $location [expr {$count - 1}]
    } else {
        set removed {}
        foreach pad [clock_pads $name] {
            if {$pad ni $existing} {
                lappend removed $pad
            }
        }
        set removed [concat $removed [lrange $existing 0 [expr {-$count - 1}]]]
        require {[llength $removed] == 1 - $count} "the $name chain has only [llength $existing] cells to remove"
        foreach pad $removed {
            remove_pad $pad
        }
    }
    estimate_parasitics -placement
    puts [format "%s padding: %+d cells of %.3f ns for %+.3f ns, %.3f to %.3f ns on placement estimates" \
        $name $count $step $delay $before [mean [{*}$measure]]]
    return $count
}

# CHAIN LAYOUT
# Left to legalization, the padding cells inserted at one point by the clock pin were
# spread over both sides of the column's south unit region, which takes no other cells,
# with hops of about 470 um, so each cell drove a long wire and the chain's step changed
# from one round to the next. The chains are laid by script instead: the common chain
# on a line from the pin to the trunk's first buffer, where the trunk and the top's tree
# part, the branch chain northwards beside that buffer along the trunk, and the top's
# chain one row above the split. Cells whose place falls in a unit region join it, so
# that legalization keeps them there.
proc chain_from {first} {
    set block [ord::get_db_block]
    set chain {}
    set inst [$block findInst $first]
    while {$inst ne "NULL" && [llength $chain] < 256} {
        lappend chain $inst
        set next NULL
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match clock_pad_* [$load getName]]} {
                set next $load
            }
        }
        set inst $next
    }
    return $chain
}

proc lay_chain {chain x y step_x step_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach inst $chain {
        set place_x [expr {round(($x + $index * $step_x) * $dbu)}]
        set place_y [expr {round(($y + $index * $step_y) * $dbu)}]
        $inst setPlacementStatus PLACED
        $inst setLocation $place_x $place_y
        if {[$inst getRegion] ne "NULL"} {
            [$inst getRegion] removeInst $inst
        }
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$place_x >= [$box xMin] && $place_x < [$box xMax] && $place_y >= [$box yMin] && $place_y < [$box yMax] &&
                    [$inst getRegion] eq "NULL"} {
                    $region addInst $inst
                }
            }
        }
        incr index
    }
}

proc lay_chains {} {
    global site_width row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {[$port_box yMax] / double($dbu) + 2 * $row_height}]
    lassign [[$block findInst clock_root_0] getLocation] split_x split_y
    set split_x [expr {double($split_x) / $dbu}]
    set split_y [expr {double($split_y) / $dbu}]
    set pitch [expr {12 * $site_width}]

    set first {}
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        lappend first [[$iterm getInst] getName]
    }
    set common [chain_from [lindex $first 0]]
    set count [llength $common]
    set end_x [expr {$split_x + $pitch}]
    set step_x [expr {$count > 1 ? ($end_x - $pin_x) / ($count - 1) : 0.0}]
    set step_y [expr {$count > 1 ? ($split_y - $pin_y) / ($count - 1) : 0.0}]
    lay_chain $common $pin_x $pin_y $step_x $step_y

    set branch {}
    foreach iterm [[[[$block findInst clock_root_0] findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match clock_pad_branch* [[$iterm getInst] getName]]} {
            set branch [chain_from [[$iterm getInst] getName]]
        }
    }
    lay_chain $branch $split_x [expr {$split_y + 2 * $row_height}] 0.0 [expr {2 * $row_height}]

    foreach inst [$block getInsts] {
        if {[string match clock_top_root* [$inst getName]]} {
            lay_chain [chain_from [$inst getName]] [expr {$end_x + $pitch}] [expr {$split_y + $row_height}] $pitch 0.0
        }
    }
    return [list $count [llength $branch]]
}

# Padding cells and the trunk stay as laid: neither repair nor a later tree may resize
# or move them.
proc hold_clock_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    detailed_placement
    lassign [lay_chains] common branch
    detailed_placement
    puts "chains laid: common $common cells, branch $branch cells"
    foreach name $names {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
    set_dont_touch $names
    return [llength $names]
}

# CLOCK REPORT
# Branch arrivals and sink windows at the slow corner, late and derated. A partition's
# sinks are its clock port's arrival plus its clock tree path.
proc write_clock_report {file} {
    global branch_least branch_most branch_spread_most insertion_window skew_most
    set branches [branch_arrivals]
    set tree_path [partition_tree_path]
    set registers [top_arrivals clk]
    set ring [top_arrivals ring_clk]
    set spread [expr {[tcl::mathfunc::max {*}$branches] - [tcl::mathfunc::min {*}$branches]}]
    set earliest [expr {min([tcl::mathfunc::min {*}$registers], [tcl::mathfunc::min {*}$branches] + $tree_path)}]
    set latest [expr {max([tcl::mathfunc::max {*}$registers], [tcl::mathfunc::max {*}$branches] + $tree_path)}]
    set report [open $file w]
    foreach name [partition_names] value $branches {
        puts $report [format "branch %s %.3f" $name $value]
    }
    puts $report [format "branch spread %.3f" $spread]
    puts $report [format "partition tree path %.3f" $tree_path]
    puts $report [format "partition mean sink %.3f" [expr {[mean $branches] + $tree_path}]]
    puts $report [format "clk registers %.3f to %.3f, mean %.3f" [tcl::mathfunc::min {*}$registers] \
        [tcl::mathfunc::max {*}$registers] [mean $registers]]
    puts $report [format "clk sinks %.3f to %.3f, skew %.3f" $earliest $latest [expr {$latest - $earliest}]]
    puts $report [format "ring_clk registers %.3f to %.3f" [tcl::mathfunc::min {*}$ring] [tcl::mathfunc::max {*}$ring]]
    lassign $insertion_window low high
    foreach {item pass} [list \
        "branch $branch_least to $branch_most" [expr {[tcl::mathfunc::min {*}$branches] >= $branch_least &&
                                                      [tcl::mathfunc::max {*}$branches] <= $branch_most}] \
        "branch spread at most $branch_spread_most" [expr {$spread <= $branch_spread_most}] \
        "skew at most $skew_most" [expr {$latest - $earliest <= $skew_most}] \
        "clk sinks within $low to $high" [expr {$earliest >= $low && $latest <= $high}]] {
        puts $report "[expr {$pass ? {met} : {missed}}] $item"
    }
    close $report
}

# GATED BRANCHES
# The tree builder balances each clock gate's branch against the free registers on
# placement estimates. On extracted wires the registers behind some gates come out late,
# and these gates move up the tree by one stage.
proc clock_gates {clock} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *lgcp* [[$inst getMaster] getName]] && [clock_net_of [$inst findITerm CLK]] eq $clock} {
            lappend gates [$inst getName]
        }
    }
    return $gates
}

# The clock whose port a net hangs on through buffers, or an empty string.
proc clock_net_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} {
                set driver [$sink getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Late arrival at the clock pins of the registers behind a gate, through its buffers.
proc gate_arrivals {gate} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst $gate] findITerm GCLK] getNet]]
    set arrivals {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            }
        }
    }
    return $arrivals
}

# Moves a gate's clock pin onto the net that feeds the buffer driving it now, where that
# brings its registers' earliest and latest arrivals closer to the mean of all and the net
# has room under the fanout limit. Returns the arrival gained.
proc raise_gate {gate arrivals mean} {
    set clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
    set net [$clock_pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return 0.0
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8 || [llength [$parent getBTerms]] > 0} {
        return 0.0
    }
    set gain [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] -
                    [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    set latest [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    set before [expr {max(abs($earliest), abs($latest))}]
    set after [expr {max(abs($earliest - $gain), abs($latest - $gain))}]
    if {$after > $before - 0.01} {
        return 0.0
    }
    $clock_pin disconnect
    $clock_pin connect $parent

    # A tree buffer that drove the gate alone would be left with no load.
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return $gain
}

# FINE TRIM
# Padding moves a chain by whole cells, about 0.19 ns each on extracted wires. The trim
# then sizes the chain's cells, one change at a time, each time taking the change that
# brings the measure closest to its target, until none brings it closer. The wires stay,
# so the figures hold once routed.
proc trim_chain {cells measure target sizes} {
    set start [mean [{*}$measure]]
    set error [expr {abs($start - $target)}]
    set changes {}
    while {1} {
        set best {}
        set best_error $error
        foreach cell $cells {
            set current [[[[ord::get_db_block] findInst $cell] getMaster] getName]
            foreach size $sizes {
                if {$size eq $current} {
                    continue
                }
                replace_cell $cell $size
                set trial [expr {abs([mean [{*}$measure]] - $target)}]
                if {$trial < $best_error - 0.001} {
                    set best [list $cell $size]
                    set best_error $trial
                }
            }
            replace_cell $cell $current
        }
        if {![llength $best]} {
            break
        }
        replace_cell {*}$best
        lappend changes [join $best " to "]
        set error $best_error
    }
    puts [format "trim: %.3f to %.3f ns against %.3f ns, %s" $start [mean [{*}$measure]] $target \
        [expr {[llength $changes] ? [join $changes ", "] : "no change"}]]
    return [llength $changes]
}
