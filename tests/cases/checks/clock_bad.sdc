create_clock -name core_clk -period 7.142 [get_ports clk]
set_propagated_clock [all_clocks]
