open_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so they keep more room free than the layers above.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Every net between the bands crosses the SRAM stacks in the channels beside and between them,
# where no cell needs pin access. A level that sets channel_adjustments gives those layers less
# reserve inside the channels.
if {[info exists channel_adjustments]} {
    set srams [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
    }]
    lassign [die_box] die_x0 die_y0 die_x1 die_y1
    foreach y [lsort -unique -real [lmap box $srams {microns [$box yMin]}]] {
        set edges {}
        foreach box $srams {
            if {abs([microns [$box yMin]] - $y) < 0.01} {
                lappend edges [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
        set edges [lsort -real -index 0 $edges]
        set top [lindex $edges 0 2]
        set left $die_x0
        foreach edge [concat $edges [list [list $die_x1 $die_x1 $top]]] {
            lassign $edge x0 x1
            if {$x0 - $left > 1.0} {
                foreach {layer adjustment} $channel_adjustments {
                    set_global_routing_region_adjustment [list $left $y $x0 $top] -layer $layer -adjustment $adjustment
                }
                puts [format "groute: channel %.1f to %.1f um wide %.1f, rows %.1f to %.1f" $left $x0 [expr {$x0 - $left}] $y $top]
            }
            set left $x1
        }
    }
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
repair_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary
save_stage -def
