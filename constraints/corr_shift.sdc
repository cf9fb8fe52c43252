# CLOCK
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode: the reset synchronizer passes rst_n straight through.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SCD, so only the chains and the SRAM inputs are timed.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set inputs [get_ports {rst_n test_mode scan_en scan_in[*] smp_* rpl_* ctl_run}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# The same shares as in functional mode: 60% of the shift period outside corr, 40% inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 24.0 $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max 24.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# ASYNCHRONOUS INPUTS
# In test mode rst_n reaches every flop's reset straight from the port, so its path is bounded to
# one shift period, the tester's own delay included.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
# The test procedure (integration notes, Scan) holds rst_n high from before CLK starts in test mode
# until it stops again, so rst_n never changes while the flops are clocked in shift and the removal
# checks at their reset pins have no event to time.
set_false_path -hold -from [get_ports rst_n]
