open_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so they keep more room free than the layers above.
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
repair_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary
save_stage -def
