open_stage dplace
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# IHP's fanout limit of 8 holds on the tree too, so clusters stay at eight sinks.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew
report_cts

# Port budgets follow the tree: the constraints are read again with the tree built, so that the
# port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM CLOCK LEAD
source flow/lib/clock.tcl
puts [format "mean flop clock arrival before the taps: %.3f ns" [mean_flop_arrival slow]]
lead_sram_clocks slow $sram_clock_lead A_CLK $clock_tap_buffer $clock_tap_stage_delay $clock_tap_spacing \
    $clock_cluster_size
detailed_placement
estimate_parasitics -placement
trim_sram_clocks slow $sram_clock_lead A_CLK $sram_clock_trim_buffer $sram_clock_trim_step $sram_clock_tolerance
detailed_placement
set_dont_touch [get_cells {clock_lead_* sram_clock_trim_*}]
estimate_parasitics -placement
set report [open [report_file sram_clocks.rpt] w]
foreach corner {slow fast} {
    puts $report [report_sram_clocks $corner [dict get $sram_latency $corner] A_CLK]
}
close $report

# TIMING REPAIR
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_timing_summary
save_stage -def
