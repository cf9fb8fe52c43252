set ::clock_tree_built 1
open_stage droute

# FILL
# Plain fill cells only: decap cells beside routed Metal1 break its spacing rules on this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage -def
