# FLOORPLAN
set corr_level corr_eco1

# SCAN CHAINS
# The flop nearest a scan output pad was a receive FIFO synchronizer's first stage, which then
# drove the pad as well as its second stage.
set scan_not_last {*.stage1*}

# CLOCK
# corr_eco1's registers enter the balance at the clock tree latency of its Liberty, taken at the
# slew that reaches its pin, as in the eight-lane chip.
set corr_balance_latency liberty

# The receive FIFO's Gray pointers reached their first synchronizer stages in the core domain with
# 0.016 ns of hold in shift at the fast corner, a path that the flow's functional-mode hold repair
# never sees.
set crossing_steps 1

# TIMING REPAIR
# Sign-off's parasitics put an attitude SRAM's data output at 67.9 fF against its 64 fF limit, a
# net that the flow's extraction had within its 20% margin, so slew and load are repaired to 60% of
# their limits, as in corr8.
set electrical_margin 40
