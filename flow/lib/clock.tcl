# ARRIVALS
# Rising arrival at a pin at one corner, midway between early and late; empty if not clocked.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {[regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The nets of the tree below a port (or below a net of that name), each as {net arrival x y} of
# its driver.
proc tree_nets {port corner} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL"} {
        return [tree_nets_below [$bterm getNet] $corner]
    }
    return [tree_nets_below [[ord::get_db_block] findNet $port] $corner]
}

proc tree_nets_below {root corner} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || (![string match *_buf_* $master] && ![string match *_inv_* $master])} {
                continue
            }
            set output [output_iterm $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set arrival [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] $corner]
            if {$arrival ne ""} {
                lappend found [list [$output getNet] $arrival [microns $x] [microns $y]]
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

proc mean_flop_arrival {corner} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        set arrival [clock_arrival [get_pins [$inst getName]/CLK] $corner]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# A hardened block's latency from its clock pin to its registers, as its Liberty gives it: the
# max_clock_tree_path rise table of the pin, interpolated at the slew that reaches the pin.
proc liberty_clock_latency {lib pin slew} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    set arc [string first "timing_type : max_clock_tree_path;" $text $start]
    set pattern {cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"\)}
    if {$start < 0 || $arc < 0 || ![regexp -start $arc $pattern $text -> template values]} {
        error "no max_clock_tree_path of pin $pin in $lib"
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
        error "no template $template in $lib"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# SRAM CLOCK LEAD
# The net at the head of the buffers and inverters that drive a net: a port, a clock gate's output
# or the root of a tree.
proc clock_domain_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getMaster] getName]
        if {![string match *_buf_* $master] && ![string match *_inv_* $master]} {
            return $net
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# The kit gives no clock latency for its SRAMs, so each macro's internal latency L is taken as its
# A_DIN hold time. Every SRAM clock pin is moved from its leaf of the tree to a branch of its own
# that starts at the tree net whose arrival comes nearest to the mean arrival at the flops less L,
# among the nets of its own clock domain (behind the same clock gate, or none).
# The read then starts early, and hold on the SRAM inputs needs few delay cells. The branch starts
# with a buffer beside the driver of that net, so that the tree above the flops keeps its load, and
# has a repeater every spacing um, so that the edge at the SRAM stays sharp.
#
# leads: master pattern and L in ns, pairs. stage_delay: ns of one buffer and its wire, used only
# to rank the candidates. A net takes a branch only while its fanout stays within max_fanout.
proc lead_sram_clocks {corner leads clock_pin buffer stage_delay spacing max_fanout} {
    set flops [mean_flop_arrival $corner]
    foreach inst [instances_of RM_*] {
        foreach {pattern lead} $leads {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                lead_clock_pin [$inst findITerm $clock_pin] [expr {$flops - $lead}] $corner $buffer $stage_delay \
                    $spacing $max_fanout
            }
        }
    }
}

# Moves one clock pin to a branch of its own, from the tree net of its domain that serves the
# target arrival best. The branch starts with a buffer beside that net's driver, so that the tree
# keeps its load, and has a repeater every spacing um, across first and then up or down.
proc lead_clock_pin {pin target corner buffer stage_delay spacing max_fanout} {
    set block [ord::get_db_block]
    set inst [$pin getInst]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set root [clock_domain_root [$pin getNet]]

    set best ""
    foreach candidate [tree_nets_below $root $corner] {
        lassign $candidate net arrival x y
        if {[llength [$net getITerms]] > $max_fanout} {
            continue
        }
        set stages [expr {1 + int((abs($x - $pin_x) + abs($y - $pin_y)) / $spacing)}]
        set cost [expr {abs($arrival + $stages * $stage_delay - $target)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $x $y]
        }
    }
    if {$best eq ""} {
        error "no tree net with room for a branch to [$inst getName]"
    }
    lassign $best cost source arrival x y

    set name "clock_lead_[string map {. _ / _} [$inst getName]]"
    set master [find_master $buffer]
    set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    set count [expr {1 + int($length / $spacing)}]
    set net $source
    for {set stage 0} {$stage < $count} {incr stage} {
        set along [expr {$stage * $spacing}]
        set across [expr {min($along, abs($pin_x - $x))}]
        set upward [expr {$along - $across}]
        set stage_x [expr {$x + ($pin_x > $x ? $across : -$across)}]
        set stage_y [expr {$y + ($pin_y > $y ? $upward : -$upward)}]
        set cell [odb::dbInst_create $block $master ${name}_$stage]
        $cell setLocation [dbu $stage_x] [dbu $stage_y]
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_${stage}_net]
        $output setSigType CLOCK
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        set net $output
    }
    $pin disconnect
    $pin connect $net
    puts [format "clock lead: %s from %s (%.3f ns) through %d buffers, target %.3f ns" \
        [$inst getName] [$source getName] $arrival $count $target]
}

# The stage delay of a branch is a guess. An SRAM whose counted arrival comes earlier than the
# mean flop arrival by more than the tolerance gets buffers in front of its pin, each worth about
# step ns. One that comes later is only reported: its branch already starts at the earliest net
# that can reach it.
proc trim_sram_clocks {corner leads clock_pin buffer step tolerance} {
    set block [ord::get_db_block]
    set flops [mean_flop_arrival $corner]
    set master [find_master $buffer]
    foreach inst [instances_of RM_*] {
        set lead ""
        foreach {pattern value} $leads {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set lead $value
            }
        }
        if {$lead eq ""} {
            continue
        }
        set pin [$inst findITerm $clock_pin]
        set miss [expr {[clock_arrival [get_pins [$inst getName]/$clock_pin] $corner] + $lead - $flops}]
        set count [expr {$miss < -$tolerance ? int(round(-$miss / $step)) : 0}]
        puts [format "clock lead: %s misses by %+.3f ns, %d buffers added" [$inst getName] $miss $count]
        lassign [$pin getAvgXY] ok x y
        set net [$pin getNet]
        set name "sram_clock_trim_[string map {. _ / _} [$inst getName]]"
        for {set stage 0} {$stage < $count} {incr stage} {
            set cell [odb::dbInst_create $block $master ${name}_$stage]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_${stage}_net]
            $output setSigType CLOCK
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $output
                }
            }
            set net $output
        }
        $pin disconnect
        $pin connect $net
    }
}

# Mean flop arrival and, for each SRAM, its clock pin arrival plus L, against that mean.
proc report_sram_clocks {corner leads clock_pin} {
    set flops [mean_flop_arrival $corner]
    set lines [list [format "%-28s %8s %8s %8s" macro arrival L skew]]
    foreach inst [instances_of RM_*] {
        foreach {pattern lead} $leads {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set arrival [clock_arrival [get_pins [$inst getName]/$clock_pin] $corner]
                lappend lines [format "%-28s %8.3f %8.3f %8.3f" [$inst getName] $arrival $lead \
                    [expr {$arrival + $lead - $flops}]]
            }
        }
    }
    lappend lines [format "mean flop clock arrival at %s: %.3f ns" $corner $flops]
    return [join $lines \n]
}

# Insertion and skew over both levels from the top: the top's flops and SRAMs (with L), and the
# earliest and latest sink of a block as given by its own run. Derates are counted as the session
# has them, so the figures are a little wider than nominal ones.
proc report_clock_span {corner leads clock_pin block_span} {
    set arrivals {}
    set insertion 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner [get_pins [$inst getName]/CLK]}
        if {[regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
            set arrival [expr {($early + $late) / 2.0}]
            lappend arrivals $arrival
            set insertion [expr {max($insertion, $arrival)}]
        }
    }
    foreach {pattern lead} $leads {
        foreach inst [instances_of $pattern] {
            set arrival [clock_arrival [get_pins [$inst getName]/$clock_pin] $corner]
            lappend arrivals [expr {$arrival + $lead}]
            set insertion [expr {max($insertion, $arrival)}]
        }
    }
    lappend arrivals {*}$block_span
    set insertion [expr {max($insertion, [lindex $block_span 1])}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    return [format "both levels at %s: insertion %.3f ns, skew %.3f ns (sinks %.3f to %.3f ns)" $corner \
        $insertion $skew [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
