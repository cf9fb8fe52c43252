# REPORT
# Each check adds a line, and finish_checks stops the stage if any failed.
set check_lines {}
set check_failures 0

proc check_result {name passed detail} {
    if {$passed} {
        lappend ::check_lines "PASS $name: $detail"
    } else {
        lappend ::check_lines "FAIL $name: $detail"
        incr ::check_failures
    }
}

# The stage's product is written only when every check passed, so that make runs it again.
proc finish_checks {} {
    puts [join $::check_lines \n]
    set name [expr {$::check_failures ? [report_file checks.txt] : [stage_file $::stage rpt]}]
    set report [open $name w]
    puts $report [join $::check_lines \n]
    close $report
    if {$::check_failures} {
        error "$::check_failures checks failed, see $name"
    }
}

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_inside {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 - 1e-6 && $ay0 >= $by0 - 1e-6 && $ax1 <= $bx1 + 1e-6 && $ay1 <= $by1 + 1e-6}]
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# CONSTRAINTS
# check_setup lists unconstrained endpoints, unclocked registers, missing port delays and loops.
proc check_constraints {} {
    set name [report_file check_setup.txt]
    check_setup -verbose > $name
    set file [open $name]
    set text [string trim [read $file]]
    close $file
    set first [lindex [split $text \n] 0]
    check_result constraints [expr {$text eq ""}] [expr {$text eq "" ? "check_setup is clean" : $first}]
}

# MACROS
proc check_macro_legality {orients} {
    set core [core_box]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed [macros]
    foreach inst $placed {
        set name [$inst getName]
        set box [box_microns [$inst getBBox]]
        lassign [$inst getLocation] x y
        check_result "macro $name" [expr {
            [$inst getPlacementStatus] in {FIRM LOCKED COVER}
            && [$inst getOrient] in $orients
            && [box_inside $box $core]
            && $x % $grid == 0 && $y % $grid == 0}] \
            "[$inst getPlacementStatus] [$inst getOrient] at [format {%.3f %.3f} {*}[lrange $box 0 1]]"
    }
    set overlaps 0
    for {set i 0} {$i < [llength $placed]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
            if {[boxes_overlap [box_microns [[lindex $placed $i] getBBox]] [box_microns [[lindex $placed $j] getBBox]]]} {
                incr overlaps
            }
        }
    }
    check_result "macro overlaps" [expr {$overlaps == 0}] "$overlaps pairs"
}

# The row pattern from north to south, such as {MX R0 MX R0}.
proc check_macro_rows {pattern orients} {
    set rows [dict create]
    foreach inst [macros] {
        foreach master $pattern {
            if {[string match $master [[$inst getMaster] getName]]} {
                dict lappend rows [microns [[$inst getBBox] yMin]] [$inst getOrient]
            }
        }
    }
    set seen {}
    foreach y [lsort -real -decreasing [dict keys $rows]] {
        lappend seen [lsort -unique [dict get $rows $y]]
    }
    check_result "macro rows" [expr {$seen eq $orients}] "orientations from north: $seen"
}

# Every macro lies inside a placement blockage that reaches the halo around it, and no row of
# cells comes within the halo.
proc check_keepouts {halo} {
    set block [ord::get_db_block]
    set blockages [lmap blockage [$block getBlockages] {box_microns [$blockage getBBox]}]
    foreach inst [macros] {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set kept [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        set core [core_box]
        set kept [list [expr {max([lindex $kept 0], [lindex $core 0])}] [expr {max([lindex $kept 1], [lindex $core 1])}] \
            [expr {min([lindex $kept 2], [lindex $core 2])}] [expr {min([lindex $kept 3], [lindex $core 3])}]]
        set covered 0
        foreach box $blockages {
            if {[box_inside $kept $box]} {
                set covered 1
            }
        }
        set rows 0
        foreach row [$block getRows] {
            if {[boxes_overlap [box_microns [$row getBBox]] $kept]} {
                incr rows
            }
        }
        check_result "keep-out [$inst getName]" [expr {$covered && $rows == 0}] \
            "halo $halo um [expr {$covered ? {blocked} : {not blocked}}], $rows rows inside"
    }
}

# UTILIZATION
proc check_utilization {least most} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [master_size $inst] width height
        set area [expr {$area + $width * $height}]
    }
    lassign [core_box] x0 y0 x1 y1
    set share [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
    check_result utilization [expr {$share >= $least && $share <= $most}] \
        [format "%.1f%% of the core, target %.0f%% to %.0f%%" [expr {100 * $share}] [expr {100 * $least}] [expr {100 * $most}]]
}

# PINS
# Ports matching the patterns lie on one die edge (bottom, top, left, right) within a stretch
# along it, given in um from the die's lower left corner.
proc check_pin_side {label patterns edge from to} {
    lassign [die_box] die_x0 die_y0 die_x1 die_y1
    set wrong {}
    set count 0
    foreach name [port_names {*}$patterns] {
        set bterm [[ord::get_db_block] findBTerm $name]
        foreach bpin [$bterm getBPins] {
            lassign [box_microns [$bpin getBBox]] x0 y0 x1 y1
            set along [expr {$edge in {bottom top} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
            set on_edge [dict get [dict create bottom [expr {$y0 <= $die_y0 + 1e-6}] top [expr {$y1 >= $die_y1 - 1e-6}] \
                left [expr {$x0 <= $die_x0 + 1e-6}] right [expr {$x1 >= $die_x1 - 1e-6}]] $edge]
            if {!$on_edge || $along < $from || $along > $to} {
                lappend wrong $name
            }
        }
        incr count
    }
    check_result "pins $label" [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count ports on the $edge edge from $from to $to um[expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}]"
}

# LAYERS
proc check_layers {signal_layers supply_layer} {
    lassign [split $signal_layers -] lowest highest
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $lowest] getRoutingLevel]
    set high [[$tech findLayer $highest] getRoutingLevel]
    set wrong {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    set fits [expr {[$layer getName] eq $supply_layer}]
                } else {
                    set level [$layer getRoutingLevel]
                    set fits [expr {$level >= $low && $level <= $high}]
                }
                if {!$fits} {
                    lappend wrong "[$bterm getName] [$layer getName]"
                }
            }
        }
    }
    set block [ord::get_db_block]
    set routing [expr {[$block getMinRoutingLayer] >= $low && [$block getMaxRoutingLayer] <= $high}]
    check_result layers [expr {$routing && [llength $wrong] == 0}] \
        "signals $signal_layers, supply pins $supply_layer[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each net is one connected grid.
# Before detailed placement the cells are off their rows, so only the grid's own shapes count.
proc check_supplies {nets {legal 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                    incr open
                }
            }
        }
    }
    check_result "supply pins" [expr {$open == 0}] "$open unconnected"
    foreach net $nets {
        set options [expr {$legal ? {} : {-floorplanning}}]
        set failed [catch {check_power_grid -net $net {*}$options -error_file [report_file $net.grid.rpt]} message]
        check_result "grid $net" [expr {!$failed}] [expr {$failed ? $message : "connected"}]
    }
}

# SCAN
# The scan flop whose SCD a net reaches through buffers and pairs of inverters that repair put
# into it, or an empty string.
proc next_scan_flop {net} {
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                return $cell
            }
            set flip [string match *_inv_* $master]
            if {$flip || [string match *_buf_* $master] || [string match *dlygate* $master]} {
                foreach pin [$cell getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend queue [$pin getNet] [expr {$inverted ^ $flip}]
                    }
                }
            }
        }
    }
    return ""
}

# The nets that a net reaches through buffers, as above, itself included.
proc buffered_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match *_buf_* $master] || [string match *dlygate* $master])} {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend found {*}[buffered_nets [$pin getNet]]
                }
            }
        }
    }
    return $found
}

# Each chain is traced from its start through SCD pins to its end, and the chains together hold
# every flop of the level, balanced within the given share.
proc check_scan_chains {count balance {starts {}} {ends {}}} {
    for {set chain [llength $starts]} {$chain < $count} {incr chain} {
        lappend starts "scan_in\[$chain\]"
    }
    for {set chain [llength $ends]} {$chain < $count} {incr chain} {
        lappend ends "scan_out\[$chain\]"
    }
    set block [ord::get_db_block]
    set plain 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::scan_twins $master]} {
            incr plain
        } elseif {$master in [dict values $::scan_twins]} {
            incr flops
        }
    }
    check_result "scan flops" [expr {$plain == 0 && $flops > 0}] "$flops scan flops, $plain plain flops"

    set lengths {}
    foreach start $starts end $ends {
        set net [port_net $start]
        set length 0
        set reached 0
        while {$length <= $flops} {
            set next [next_scan_flop $net]
            if {$next eq ""} {
                break
            }
            incr length
            set net [[$next findITerm Q] getNet]
        }
        if {[$block findBTerm $end] ne "NULL"} {
            set target [port_net $end]
        } else {
            set target [[$block findITerm $end] getNet]
        }
        set reached [expr {$target in [buffered_nets $net]}]
        check_result "chain $start" $reached "$length flops to $end[expr {$reached ? "" : " not reached"}]"
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set total [tcl::mathop::+ {*}$lengths]
    check_result "chain balance" [expr {$total == $flops && $longest <= (1 + $balance) * $shortest}] \
        "lengths [join $lengths {, }], $total of $flops flops"
}
