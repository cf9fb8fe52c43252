set ::clock_tree_built 1
open_stage fill
source flow/lib/clock.tcl

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file $net.grid.rpt]
}

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_clock_skew
report_timing_summary
report_cell_share "hold buffers" {hold*}
report_cell_share "clock tree" {clkbuf_* clock_* sram_clock_*}

# CLOCK TARGETS
source [file join [file dirname $results] $corr_level final corr.clock.tcl]
set corr [[ord::get_db_block] findInst $corr_pattern]
set report [open [report_file sram_clocks.rpt] w]
foreach corner {slow fast} {
    puts $report [report_sram_clocks $corner [dict get $sram_latency $corner] A_CLK]
    set port [clock_arrival [get_pins [$corr getName]/clk] $corner]
    puts $report [report_clock_span $corner [dict get $sram_latency $corner] A_CLK \
        [lmap value $corr_sink_span($corner) {expr {$port + $value}}]]
}
close $report

# VIEWS
write_abstract_lef -bloat_occupied_layers [stage_file final lef]
save_stage -def -verilog
