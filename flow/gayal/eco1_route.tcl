set ::clock_tree_built 1
open_stage eco1_patch
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# DETAILED ROUTE
# Only the nets whose wires the patch took away have no route; the router keeps the rest.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [report_file route_drc.rpt] -verbose 1

# ANTENNAS
# Rerouted nets can break the ratios again, so repair and route once more where they do.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file [report_file antenna_$round.rpt]]
    puts "ECO: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc [report_file route_drc.rpt] -verbose 1
}

# FILL
# New fill cells take their own prefix, so that no name of the start layout is reused.
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement -verbose

save_stage -def
