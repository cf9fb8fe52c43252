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
report_cell_share "clock tree" {clkbuf_* sram_clock_tap_*}

# VIEWS
write_abstract_lef -bloat_occupied_layers [stage_file final lef]
save_stage -def -verilog
