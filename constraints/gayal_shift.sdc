# CLOCKS
# In shift the clock mux hands core_clk to the receive side, so rx_clk reaches no register.
create_clock -name core_clk -period 40.0 [get_ports clk]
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
# Test mode: the reset synchronizers pass rst_n straight through and core_clk clocks the receive side.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SCD, and the clock gates are held open by their test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Parts on the board drive the pins, so each input is an edge of 1 ns at its pin. A core buffer as
# the driver would take 2 ns to charge a pad's pin (1.8 pF once extracted), which no board part does.
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# SCAN
# Chains shift at 25 MHz. The tester drives scan_in at mid-period and strobes scan_out at its end.
set_input_delay -clock core_clk -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# HOST RECEIVE
# In shift every scan flop takes SCD, so the receive inputs, which reach only the D pins of the
# capture flops, are not sampled, and rx_clk itself reaches no register. No host drives them during
# scan shift, so, as for the other asynchronous inputs, only their wire delay is bounded, to half the
# shift period, with no hold relation.
set_input_delay -clock core_clk 0.0 [get_ports {rx_data[*] rx_valid}]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rx_data[*] rx_valid}]
set_false_path -hold -from [get_ports {rx_data[*] rx_valid}]

# HOST TRANSMIT
set_output_delay -clock core_clk -max -4.858 [get_ports tx_clk]
set_output_delay -clock core_clk -min 0.0 [get_ports tx_clk]
set tx_outputs [get_ports {tx_data[*] tx_valid}]
# No host listens during scan shift, so the transmit outputs are only bounded to one shift period.
set_max_delay 40.0 -to $tx_outputs
# Nothing samples them in this mode, so they have no hold relation.
set_false_path -hold -to $tx_outputs

# ADC
set adc_outputs [get_ports {adc_sclk adc_cnv adc_cs_n adc_rst_n}]
# The ADC is not read during scan shift, so its control outputs are only bounded to one shift period.
set_max_delay 40.0 -to $adc_outputs
# Nothing samples them in this mode, so they have no hold relation.
set_false_path -hold -to $adc_outputs
# In shift the capture flops take SCD, so the ADC data only needs a delay.
set_input_delay -clock core_clk -max 20.0 [get_ports {adc_data[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {adc_data[*]}]

# ASYNCHRONOUS INPUTS
# In test mode rst_n reaches every flop's reset straight from its pad, and pps passes its
# synchronizer, so only their wire delay is bounded, to half the shift period.
set_input_delay -clock core_clk 0.0 [get_ports {pps rst_n}]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {pps rst_n}]
# The test procedure (integration notes, Scan) holds rst_n high from before CLK starts in test mode
# until it stops again, so rst_n never changes while the flops are clocked in shift and the removal
# checks at their reset pins have no event to time. pps reaches only the D pin of its synchronizer's
# first flop, which takes its scan input in shift, so nothing samples it.
set_false_path -hold -from [get_ports {pps rst_n}]

# MISC
set_output_delay -clock core_clk -max 0.0 [get_ports irq]
set_output_delay -clock core_clk -min 0.0 [get_ports irq]
set_input_delay -clock core_clk 0.0 [get_ports {test_mode scan_en}]
