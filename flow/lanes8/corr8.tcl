# GLOBAL ROUTE
# At eight lanes more nets cross the SRAM stacks than the channels carry with Metal2's stock reserve.
set channel_adjustments {Metal2 0.15}

# CLOCK TREE
# Sign-off reads clock leaf slews about 60% above the flow's extraction, and at eight lanes one
# leaf of eight sinks reached its 150 ps limit at the typical corner. Leaves take six sinks here.
set clock_cluster_size 6

# TIMING REPAIR
# Sign-off's parasitics made a slow-driven SRAM address path 0.6 ns later than the flow saw it,
# so setup is repaired to 0.7 ns of the flow's slack.
set setup_margin 0.7

# The same parasitics put one SRAM read enable 3% over its 0.595 ns slew limit, so slew and load
# are repaired to 60% of their limits, not 80%.
set electrical_margin 40
