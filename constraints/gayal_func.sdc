# CLOCKS
create_clock -name core_clk -period 7.142 [get_ports clk]
create_clock -name rx_clk -period 20.0 [get_ports rx_clk]
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 [get_ports tx_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Before the tree the forwarded clock is taken to leave its divider and 16 mA pad as late as its
    # data leaves the data registers and the same pads (0.4 ns of flop and 4.6 ns of pad into 10 pF).
    # This is the slow corner's figure, so before the tree the hold of tx_data and tx_valid at the
    # fast corner reads about 3.4 ns too pessimistic. Hold on them is judged with the tree built.
    set_clock_latency -source 5.0 [get_clocks tx_clk]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: rx_clk reaches the receive capture through the clock mux, and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is timed in its own mode. The flow leaves scan_en free so that shift paths get hold repair too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set board_outputs [get_ports {tx_clk tx_valid tx_data[*] adc_sclk adc_cnv adc_cs_n adc_rst_n}]
# Parts on the board drive the pins, so each input is an edge of 1 ns at its pin. A core buffer as
# the driver would take 2 ns to charge a pad's pin (1.8 pF once extracted), which no board part does.
set_input_transition 1.0 [all_inputs]
set_load 10.0 $board_outputs
set_load 10.0 [get_ports {irq scan_out[*]}]
set_max_fanout 8 [current_design]

# HOST RECEIVE
# Data and valid are stable from 3 ns before to 2 ns after the rising edge of rx_clk at the pads.
set_input_delay -clock rx_clk -max 17.0 [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -min 2.0 [get_ports {rx_data[*] rx_valid}]

# HOST TRANSMIT
# The forwarded clock itself leaves within 12 ns of the CLK edge, as the ADC outputs do.
set_output_delay -clock core_clk -max -4.858 [get_ports tx_clk]
set_output_delay -clock core_clk -min 0.0 [get_ports tx_clk]
# tx_data and tx_valid settle within 2.5 ns either side of the rising edge of the forwarded tx_clk,
# so data and clock are compared on one edge.
set tx_outputs [get_ports {tx_data[*] tx_valid}]
set_output_delay -clock tx_clk -max -2.5 $tx_outputs
set_output_delay -clock tx_clk -min 2.5 $tx_outputs
# The registers launch on the core_clk edge that raises tx_clk, so setup is checked against that edge.
# The testbench's transmit monitor fails any byte launched on the other core edge.
set_multicycle_path -setup -start 0 -to $tx_outputs
# Hold is checked against the same edge as setup.
set_multicycle_path -hold -start -1 -to $tx_outputs

# ADC
# The outputs leave at most 12 ns after the CLK edge, one period and 4.858 ns.
set_output_delay -clock core_clk -max -4.858 [get_ports {adc_sclk adc_cnv adc_cs_n adc_rst_n}]
set_output_delay -clock core_clk -min 0.0 [get_ports {adc_sclk adc_cnv adc_cs_n adc_rst_n}]
# Data returns at most 42 ns after the CLK edge that launched adc_sclk.
set_input_delay -clock core_clk -max 42.0 [get_ports {adc_data[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {adc_data[*]}]
# adc_data is sampled seven core cycles after the adc_sclk edge that launched it (50 ns against
# the 42 ns round trip), and a testbench assertion holds the capture to that cycle.
set_multicycle_path -setup 7 -from [get_ports {adc_data[*]}]
# Hold stays on the launching edge, six cycles before the capture.
set_multicycle_path -hold 6 -from [get_ports {adc_data[*]}]

# ASYNCHRONOUS INPUTS
# pps and rst_n pass two-stage synchronizers, so only their wire delay is bounded.
set_input_delay -clock core_clk 0.0 [get_ports {pps rst_n}]
set_max_delay -ignore_clock_latency 7.142 -from [get_ports {pps rst_n}]
# A synchronized input has no hold relation to the clock.
set_false_path -hold -from [get_ports {pps rst_n}]

# CLOCK CROSSINGS
# The receive FIFO passes Gray pointers and a start flag through two-stage synchronizers, so each
# crossing is bounded to one core period to keep the bits of a pointer within one sample.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Synchronized crossings have no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Synchronized crossings have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# MISC AND TEST
# irq is a level that the host reads on its own clock, and the scan outputs idle in this mode. Both
# leave by 4 mA pads (9 ns into 10 pF), so each is bounded to two core periods from the CLK edge.
set_max_delay 14.284 -to [get_ports {irq scan_out[*]}]
# The host samples irq asynchronously, so the output has no hold relation.
set_false_path -hold -to [get_ports {irq scan_out[*]}]
set_input_delay -clock core_clk -max 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
