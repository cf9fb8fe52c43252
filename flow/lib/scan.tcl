# The layout tool has no scan commands, so flops are swapped for their scan twins by odb edits
# after the floorplan and stitched into chains by location after global placement.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The net of a port, or a net of that name where the level has no such port (a pad's core pin).
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no port or net $name"
        }
        return $net
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replaces each plain flop by its scan twin of the same name, with SCE on the scan enable port.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} {
            continue
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [find_master [dict get $::scan_twins $plain]] $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setLocation {*}$location
            $scan setOrient $orient
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flops swapped"
    return $count
}

proc scan_flops {} {
    set twins [dict values $::scan_twins]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $twins} {
            lappend found $inst
        }
    }
    return $found
}

proc flop_output {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# The scan output port keeps its buffer: the buffer input moves from the tie cell to the chain.
# An end given as INSTANCE/PIN (a pad's input) is connected straight to the chain.
proc drive_port {port net} {
    set block [ord::get_db_block]
    if {[$block findBTerm $port] eq "NULL"} {
        set iterm [$block findITerm $port]
        if {$iterm eq "NULL"} {
            error "no port or pin $port"
        }
        $iterm disconnect
        $iterm connect $net
        return
    }
    set port_net [port_net $port]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inputs {}
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] == 1} {
                [lindex $inputs 0] disconnect
                [lindex $inputs 0] connect $net
                return
            }
            $iterm disconnect
        }
    }
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    $bterm disconnect
    $bterm connect $net
}

proc remove_idle_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *tie* [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

# Chains by location: the flops are cut into equal slices from west to east, and each chain runs
# through its slice in stripes from south to north, alternating direction. Chain k starts at the
# k-th of starts (a port or net, scan_in[k] by default) and ends at the k-th of ends (a port or
# INSTANCE/PIN, scan_out[k] by default). A flop whose name matches not_last (the first stage of a
# synchronizer) never ends a chain, because the crossing check fails a chain that ends there.
# With ends_from_all set, a chain that ends at a pad's pin ends at the flop nearest that pad among
# all the flops, taken out of its slice, since the pads of all chains may sit beside one slice.
proc stitch_scan_chains {count stripe_height {starts {}} {ends {}} {not_last {}} {ends_from_all 0}} {
    for {set chain [llength $starts]} {$chain < $count} {incr chain} {
        lappend starts "scan_in\[$chain\]"
    }
    for {set chain [llength $ends]} {$chain < $count} {incr chain} {
        lappend ends "scan_out\[$chain\]"
    }
    set flops {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        lappend flops [list [microns $x] [microns $y] $inst]
    }
    set chosen_ends [dict create]
    if {$ends_from_all} {
        for {set chain 0} {$chain < $count} {incr chain} {
            set end_pin [[ord::get_db_block] findITerm [lindex $ends $chain]]
            if {$end_pin eq "NULL"} {
                continue
            }
            set nearest [nearest_allowed_flop $flops [$end_pin getInst] $not_last]
            dict set chosen_ends $chain [lindex $flops $nearest]
            set flops [lreplace $flops $nearest $nearest]
        }
    }
    set flops [lsort -real -index 0 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set slice [lrange $flops $first $last]
        set stripes [dict create]
        foreach flop $slice {
            dict lappend stripes [expr {int([lindex $flop 1] / $stripe_height)}] $flop
        }
        set order {}
        set eastward 1
        foreach stripe [lsort -integer [dict keys $stripes]] {
            set row [lsort -real -index 0 [dict get $stripes $stripe]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set eastward [expr {!$eastward}]
        }
        # A chain that ends at a pad's pin ends at the flop nearest to that pad, so that the
        # output path does not cross the die.
        set end_pin [[ord::get_db_block] findITerm [lindex $ends $chain]]
        if {[dict exists $chosen_ends $chain]} {
            lappend order [dict get $chosen_ends $chain]
        } elseif {$end_pin ne "NULL"} {
            set nearest [nearest_allowed_flop $order [$end_pin getInst] $not_last]
            set order [concat [lreplace $order $nearest $nearest] [list [lindex $order $nearest]]]
        }
        foreach pattern $not_last {
            if {[string match $pattern [[lindex $order end 2] getName]]} {
                set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
            }
        }
        set previous [port_net [lindex $starts $chain]]
        foreach flop $order {
            set inst [lindex $flop 2]
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [flop_output $inst]
        }
        drive_port [lindex $ends $chain] $previous
        lappend lengths [llength $order]
    }
    remove_idle_ties
    puts "scan: chains of [join $lengths {, }] flops"
    return $lengths
}

# The index in flops, a list of {x y instance}, of the flop nearest to an instance that no
# pattern of not_last names.
proc nearest_allowed_flop {flops target not_last} {
    lassign [$target getLocation] end_x end_y
    set end_x [microns $end_x]
    set end_y [microns $end_y]
    set nearest 0
    set best ""
    for {set i 0} {$i < [llength $flops]} {incr i} {
        lassign [lindex $flops $i] x y inst
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        set allowed 1
        foreach pattern $not_last {
            if {[string match $pattern [$inst getName]]} {
                set allowed 0
            }
        }
        if {$allowed && ($best eq "" || $distance < $best)} {
            set best $distance
            set nearest $i
        }
    }
    return $nearest
}

# A delay cell in front of one scan data pin, beside it.
proc delay_scan_input {scd master name} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [find_master $master] $name]
    $cell setLocation {*}[lrange [$scd getAvgXY] 1 2]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect [$scd getNet]
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $scd disconnect
    $scd connect $net
}
