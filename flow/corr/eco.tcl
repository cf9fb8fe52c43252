open_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef [stage_file final spef]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# EDITS
# A timing round on the extracted layout: the repairs move and add cells, and only the nets that
# they touch are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [report_file route_drc.rpt] -verbose 0

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file eco spef]
read_spef [stage_file eco spef]
report_timing_summary
save_stage -def -verilog
