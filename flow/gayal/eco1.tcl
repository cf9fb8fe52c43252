# FLOORPLAN
set corr_level corr_eco1

# CLOCK
# corr_eco1's registers enter the balance at the clock tree latency of its Liberty, taken at the
# slew that reaches its pin, as in the eight-lane chip.
set corr_balance_latency liberty
