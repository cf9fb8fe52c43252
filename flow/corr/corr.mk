corr_VERILOG_FILES := rtl/corr.v $(wildcard rtl/corr_*.v) rtl/reset_sync.v rtl/sram_256x32.v rtl/sram_256x64.v
corr_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
corr_SDC := constraints/corr_func.sdc
corr_SYNTH_KEEP := corr_lane
corr_floorplan_SCRIPTS := flow/corr/pins.tcl flow/lib/scan.tcl
corr_gplace_SCRIPTS := flow/corr/pins.tcl flow/lib/scan.tcl
corr_check_SCRIPTS := flow/lib/scan.tcl flow/lib/checks.tcl
corr_cts_SCRIPTS := flow/lib/clock.tcl
corr_final_SCRIPTS := flow/lib/clock.tcl


# corr's GDS carries its own Metal1 to Metal5 fill, 2 um inside its outline, since the chip's fill
# leaves the block alone. TopMetal1 keeps its straps only, and TopMetal2 stays free for the top.
corr_FINISH := metalfill
corr_METALFILL_ARGS := -rd inset=2.0
