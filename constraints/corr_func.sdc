# CLOCK
create_clock -name core_clk -period 7.142 [get_ports clk]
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
# Functional mode: corr's reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is timed in its own mode. The flow leaves scan_en free so that shift paths get hold repair too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n test_mode scan_in[*] smp_* rpl_* ctl_run}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Every corr port is registered on both sides of the boundary, so the top gets 60% of the period for
# its launch register and wire, and corr keeps 40% for its own wire to the capture register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.285 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 4.285 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# scan_en is held at 0 in this mode and changes only around capture in test, so its tree to every
# scan flop gets most of the period.
set_input_delay {*}$outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.1 [get_ports scan_en]

# ASYNCHRONOUS INPUTS
# rst_n passes corr's own reset synchronizer, so only its wire to the synchronizer is bounded.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports rst_n]
# A synchronized reset has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
