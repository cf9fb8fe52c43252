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
