# FLOORPLAN
set core_side 1753.92               ;# 58 steps of 30.24 um, the step nearest 53% at the start
set die_side 2439.36                ;# core and two margins
set corr_level corr8

# SCAN CHAINS
# The flop nearest a scan output pad was a receive FIFO synchronizer's first stage, which then
# drove the pad as well as its second stage.
set scan_not_last {*.stage1*}

# The three scan output pads sit together at the east end of the south side, so the flop nearest
# to the first two within their own west and middle slices was 2 mm away, and the functional
# bound of two core periods to scan_out[0] failed by 0.04 ns after routing.
set scan_ends_from_all 1

# CLOCK
# corr8's registers enter the balance at the clock tree latency of its Liberty, taken at the slew
# that reaches its pin. The mean of its own tree, as the block's final stage measures it, came out
# 0.08 ns short of sign-off's parasitics and left corr8's registers 0.135 ns behind the top's.
set corr_balance_latency liberty

# In shift, the receive FIFO's Gray pointers reached their first synchronizer stages in the core
# domain 0.013 ns short of hold at the fast corner, since the flow repairs hold in the functional
# mode only, where those paths are false.
set crossing_steps 1
