open_stage fill
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# TOP METAL KEEP-OUT
# The top's TopMetal2 straps may cross corr only over its cell bands, so the abstract blocks
# TopMetal2 over each stack of SRAM rows.
source [stage_file floorplan outline.tcl]
set layer [[ord::get_db_tech] findLayer TopMetal2]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
foreach {bottom top} $corr_sram_rows {
    odb::dbObstruction_create $block $layer [dbu $die_x0] [dbu [expr {$bottom - $top_metal_keepout}]] \
        [dbu $die_x1] [dbu [expr {$top + $top_metal_keepout}]]
}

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

# The top balances its own registers against the mean clock latency of corr's registers, and
# counts the earliest and latest of corr's sinks (SRAMs with L) in its skew.
source flow/lib/clock.tcl
set channel [open [stage_file final clock.tcl] w]
foreach corner {slow fast} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        lappend arrivals [clock_arrival [get_pins [$inst getName]/CLK] $corner]
    }
    foreach {pattern lead} [dict get $sram_latency $corner] {
        foreach inst [instances_of $pattern] {
            lappend arrivals [expr {[clock_arrival [get_pins [$inst getName]/A_CLK] $corner] + $lead}]
        }
    }
    puts $channel [format "set corr_flop_latency(%s) %.3f" $corner [mean_flop_arrival $corner]]
    puts $channel [format "set corr_sink_span(%s) {%.3f %.3f}" $corner [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
}
close $channel
report_cell_share "clock tree" {clkbuf_* clock_lead_* sram_clock_trim_*}

# VIEWS
# The abstract writer bloats every occupied layer to the whole outline, TopMetal2 too, which would
# keep the top's straps off the bands. The TopMetal2 obstruction is written again as the stacks alone.
set lef_file [stage_file final lef]
write_abstract_lef -bloat_occupied_layers $lef_file
set channel [open $lef_file]
set text [read $channel]
close $channel
set stacks {}
foreach {bottom top} $corr_sram_rows {
    append stacks [format "     RECT  %.3f %.3f %.3f %.3f ;\n" 0 [expr {$bottom - $top_metal_keepout}] \
        [expr {$die_x1 - $die_x0}] [expr {$top + $top_metal_keepout}]]
}
set pattern {(LAYER TopMetal2 ;\n)\s*RECT [^\n]*\n}
if {![regsub $pattern $text "\\1$stacks" text]} {
    error "no TopMetal2 obstruction in $lef_file"
}
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
save_stage -def -verilog
