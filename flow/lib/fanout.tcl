# BUFFER TREES FOR RESETS
# Placement buffers a net of thousands of reset pins as one long chain, which then misses recovery.
# Such a net is stripped of its buffers and gets a tree built from the locations of its loads:
# the loads are halved along the longer side until each cluster holds at most fanout pins, each
# cluster gets a buffer at its centre, and the buffers are clustered again in the same way until
# the driver sees at most fanout loads.

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Loads of a net behind any buffers on it, and the buffers passed.
proc loads_through_buffers {net} {
    set loads {}
    set buffers {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend queue [$pin getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend loads $bterm
        }
    }
    return [list $loads $buffers]
}

# Nets not driven by a buffer that reach more than least reset pins, through buffers or not.
proc reset_roots {least} {
    set roots {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [is_buffer $driver]} {
            continue
        }
        set resets 0
        foreach load [lindex [loads_through_buffers $net] 0] {
            if {![string match *BTerm* $load] && [[$load getMTerm] getName] eq "RESET_B"} {
                incr resets
            }
        }
        if {$resets > $least} {
            lappend roots $net
        }
    }
    return $roots
}

# Clusters of at most size items, each item {x y ...}, cut along the longer side of their box.
proc split_clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set clusters [expr {([llength $items] + $size - 1) / $size}]
    set cut [expr {$size * (($clusters + 1) / 2)}]
    return [concat [split_clusters [lrange $items 0 $cut-1] $size] \
        [split_clusters [lrange $items $cut end] $size]]
}

proc connect_buffer {inst input output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
}

# leaf and branch are the buffer masters of the lowest level and of the levels above it.
proc build_buffer_tree {net leaf branch fanout prefix} {
    set block [ord::get_db_block]
    lassign [loads_through_buffers $net] loads buffers
    set stale {}
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stale [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    foreach other $stale {
        odb::dbNet_destroy $other
    }

    set items {}
    foreach load $loads {
        if {[string match *BTerm* $load]} {
            set box [$load getBBox]
            lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $load]
        } else {
            lappend items [list {*}[iterm_location $load] $load]
        }
    }

    set level 0
    set count 0
    while {[llength $items] > $fanout} {
        set master [find_master [expr {$level == 0 ? $leaf : $branch}]]
        set next {}
        set index 0
        foreach cluster [split_clusters $items $fanout] {
            set x [expr {round([::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
            set y [expr {round([::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
            set name ${prefix}_${level}_$index
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            connect_buffer $inst $net $output
            foreach item $cluster {
                set load [lindex $item 2]
                $load disconnect
                $load connect $output
            }
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            lappend next [list $x $y $input]
            incr index
            incr count
        }
        set items $next
        incr level
    }
    puts "reset tree [$net getName]: [llength $loads] loads, [llength $buffers] buffers removed, $count placed in $level levels"
}
