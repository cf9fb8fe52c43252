# GLOBAL ROUTE
# At eight lanes more nets cross the SRAM stacks than the channels carry with Metal2's stock reserve.
set channel_adjustments {Metal2 0.15}
