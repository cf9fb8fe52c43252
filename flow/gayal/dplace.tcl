open_stage gplace
set_routing_layers -signal $signal_layers -clock $clock_layers

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary
save_stage -def
