# CLOCK TRUNK
# The trunk is built by hand from placed buffers. Its tap nets take the sinks nearest to them, and
# the tree builder then makes the leaves under each tap only. Positions are in um, die coordinates.

# The row nearest to y, as {origin_x origin_y site_width orient}.
proc nearest_row {y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        set distance [expr {abs([microns $row_y] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [microns $row_x] [microns $row_y] [microns [[$row getSite] getWidth]] [$row getOrient]]
        }
    }
    return [lrange $best 1 end]
}

# A buffer centred at x y, on the nearest row and site.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [find_master $master] $name]
    lassign [master_size $inst] width height
    lassign [nearest_row [expr {$y - $height / 2}]] row_x row_y site_width orient
    set left [expr {$row_x + round(($x - $width / 2 - $row_x) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation [dbu $left] [dbu $row_y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $output
}

# A run of buffers through the points, each driving the next; the nets at the points, in order.
proc trunk_run {prefix input points master} {
    set nets {}
    set index 0
    foreach point $points {
        set input [clock_buffer ${prefix}_$index $master {*}$point $input]
        lappend nets $input
        incr index
    }
    return $nets
}

# Points from start to end along a straight line, one every spacing um, the end included.
proc points_along {start end spacing} {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $i / double($count)}] [expr {$y0 + ($y1 - $y0) * $i / double($count)}]]
    }
    return $points
}

# The registers behind a net, through buffers, inverters and clock gates.
proc sinks_behind {net {through_gates 1}} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {!$through_gates && [string match *lgcp* $master]} {
                continue
            }
            if {[string match *_buf_* $master] || [string match *_inv_* $master] || [string match *lgcp* $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend queue [$pin getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms corner} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [clock_arrival [get_pins $name] $corner]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$total / $count}]
}

# Delays the loads of a net (or only the given loads of it) by a chain of buffers placed beside its
# driver.
proc delay_net {net count master prefix {loads {}}} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    lassign [$driver getAvgXY] ok x y
    if {[llength $loads] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set input $net
    for {set i 0} {$i < $count} {incr i} {
        set input [clock_buffer ${prefix}_$i $master [microns $x] [microns $y] $input]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
}

# Arrival at the output of each buffer whose name matches the pattern.
proc report_trunk {pattern corner} {
    set lines {}
    foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}}]] {
        lappend lines [format "%-36s %8.3f" $inst [clock_arrival [get_pins $inst/X] $corner]]
    }
    return [join $lines \n]
}

proc nearest_tap {iterm taps} {
    lassign [$iterm getAvgXY] ok x y
    set x [microns $x]
    set y [microns $y]
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $tap]
        }
    }
    return [lindex $best 1]
}

# A clock gate whose registers lie under several taps gets a copy at each of those taps, with the
# same enables, so that each tap's tree covers only its own area. The gate itself serves the tap
# with the most of its registers. Returns the gated nets.
proc split_clock_gate {gate taps} {
    set block [ord::get_db_block]
    set gated [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [lsearch -exact $taps [nearest_tap $iterm $taps]] $iterm
        }
    }
    set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {tap loads} $groups {list $tap [llength $loads]}]]]
    set nets [list $gated]
    lassign [lindex $taps [lindex $order 0]] tap_net tap_x tap_y
    lassign [nearest_row $tap_y] row_x row_y site_width orient
    $gate setOrient $orient
    $gate setLocation [dbu [expr {$row_x + round(($tap_x + 10.0 - $row_x) / $site_width) * $site_width}]] [dbu $row_y]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap_net
    foreach {index size} [lrange $order 2 end] {
        lassign [lindex $taps $index] tap_net tap_x tap_y
        set name [$gate getName]_tap$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        lassign [nearest_row $tap_y] row_x row_y site_width orient
        $copy setOrient $orient
        $copy setLocation [dbu [expr {$row_x + round(($tap_x + 10.0 - $row_x) / $site_width) * $site_width}]] [dbu $row_y]
        $copy setPlacementStatus PLACED
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $tap_net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm [dict get $groups $index] {
            $iterm disconnect
            $iterm connect $net
        }
        lappend nets $net
    }
    return $nets
}
