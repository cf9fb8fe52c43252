set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# The router follows every netlist edit from here on, so that only the touched nets are routed
# again at the end.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NETS OF THE PATCH
# A cone's inputs are the nets that its registers, macros and pads drive in the routed top.
set touched [dict create]
set eco_nets [dict create]
set ties 0

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc endpoint_net {endpoint} {
    set kind [lindex $endpoint 0]
    if {$kind eq "net"} {
        set name [lindex $endpoint 1]
        if {![dict exists $::eco_nets $name]} {
            dict set ::eco_nets $name [odb::dbNet_create $::block $name]
        }
        return [dict get $::eco_nets $name]
    }
    if {$kind eq "pin"} {
        lassign $endpoint kind inst_name pin_name
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "ECO: no instance $inst_name in the routed top"
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block eco1_net_[incr ::ties]]
            $iterm connect $net
        }
        touch $net
        return $net
    }
    if {$kind eq "port"} {
        set net [[$::block findBTerm [lindex $endpoint 1]] getNet]
        touch $net
        return $net
    }
    if {$kind eq "const"} {
        set master [find_master [expr {[lindex $endpoint 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set tie [odb::dbInst_create $::block $master eco1_tie_[incr ::ties]]
        set net [odb::dbNet_create $::block eco1_tie_net_$::ties]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        return $net
    }
    error "ECO: unknown endpoint $endpoint"
}

# GATES
set added {}
foreach {name master_name connections} $eco_gates {
    set inst [odb::dbInst_create $block [find_master $master_name] $name]
    lappend added $inst
    foreach connection $connections {
        lassign $connection pin endpoint
        [$inst findITerm $pin] connect [endpoint_net $endpoint]
    }
}

# REGISTERS
set old_nets {}
foreach {name endpoint} $eco_registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
        error "ECO: no register $name in the routed top"
    }
    set data [$register findITerm D]
    lappend old_nets [[$data getNet] getName]
    $data disconnect
    $data connect [endpoint_net $endpoint]
}

# DEAD LOGIC
# The old cones are swept back from the registers' former D nets: a gate goes once none of its
# outputs has a load. Diodes count as no load and go with their net.
proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"}]
}

proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
            return 1
        }
    }
    return 0
}

set removed {}
set work $old_nets
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[has_load $net]} {
        touch $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] && [$master getType] eq "CORE" && ![$master isSequential]} {
            set dead 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net
                    && [has_load [$output getNet]]} {
                    set dead 0
                }
            }
            if {!$dead} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend work [[$input getNet] getName]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    } else {
        touch $net
    }
}
puts "ECO: [llength $added] gates added, [llength $removed] cells removed, [expr {[llength $eco_registers] / 2}] registers reconnected"

# PLACEMENT
# A new gate starts at the mean of the cells that it connects to, and only new gates move in
# legalization: every other cell is locked, fill cells are taken out and put back where no new
# gate landed.
proc neighbours_mean {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
                lassign [dict get $placed $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst [$inst getLocation]
    }
}
set pending {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend pending $inst
    }
}
for {set pass 0} {$pass < 50 && [llength $pending]} {incr pass} {
    set still {}
    foreach inst $pending {
        set location [neighbours_mean $inst $placed]
        if {$location eq {}} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed $inst $location
    }
    set pending $still
}
if {[llength $pending]} {
    error "ECO: [llength $pending] new cells have no placed neighbour"
}

# A few passes of moving each new gate to the mean of all its neighbours, new ones included,
# pull the chains of new gates together between their fixed ends.
set new_cells [lmap inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    set inst
}]
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set location [neighbours_mean $inst $placed]
        $inst setLocation {*}$location
        dict set placed $inst $location
    }
}

set fillers {}
set locked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
remove_fillers
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set taken {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
foreach filler $fillers {
    lassign $filler name master_name location orient
    set master [find_master $master_name]
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $taken {
        lassign $box left bottom right top
        if {$x < $right && $x_end > $left && $y < $top && $y_end > $bottom} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        lappend removed $name
    }
}
puts "ECO: [llength $fillers] fill cells, $restored put back"
global_connect
check_placement -verbose

# ROUTES OF THE TOUCHED NETS
set touched_count 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched_count
}
global_route -end_incremental
puts "ECO: $touched_count existing nets and [dict size $eco_nets] new nets routed again"


# TIMING REPAIR
# The new cones reach from the receive parser to the counters across the core, so their long nets
# get buffers. Cells of the start layout stay locked in legalization, and their nets keep their
# routes unless the repair touches them.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Repair may size and buffer only the new gates and the nets that the patch touched: every other
# cell and net of the start layout is marked untouchable.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} {
        dict set start_cells [$inst getName] 1
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![dict exists $eco_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

set report [open [report_file removed.txt] w]
puts $report [join [lsort $removed] \n]
close $report

# TIMING OF THE NEW LOGIC
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 5
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 5
save_stage -def
