set ::clock_tree_built 1
open_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# TRUNK RULE
# The trunk runs at double width and double spacing, so its delay and its coupling stay low.
create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_rule
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]] || [string match clock_tap_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# BLOCK ANTENNAS
# The abstract of corr carries no antenna figures, so the router cannot see the gates behind its
# inputs or the diffusion behind its outputs. A diode stands beside each of its input pins and
# beside each gate that it drives.
set corr [$block findInst $corr_pattern]
set diode_master [find_master $antenna_diode]
set diodes 0
proc place_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode_master block_antenna_$::diodes]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    incr ::diodes
}
foreach pin [$corr getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] ok x y
        place_diode $net $x $y
    } else {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $corr} {
                lassign [$load getAvgXY] ok x y
                place_diode $net $x $y
            }
        }
    }
}
puts "antenna diodes at corr's pins: $diodes"
global_connect
detailed_placement

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file congestion.rpt]

# TIMING REPAIR ON ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary
save_stage -def
