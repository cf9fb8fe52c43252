set ::clock_tree_built 1
open_stage groute
lassign [split $signal_layers -] bottom_layer top_layer

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [report_file route_drc.rpt] -verbose 1
check_antennas -report_file [report_file antenna.rpt]

save_stage -def
