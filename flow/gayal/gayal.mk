# TOP LEVEL
# The correlator enters as its hardened abstract and timing views, the pads as kit cells.
LEVELS += gayal
CORR_VIEWS := $(BUILD)/corr/final
gayal_VERILOG_FILES := $(filter-out rtl/corr.v $(wildcard rtl/corr_*.v),$(wildcard rtl/*.v))
gayal_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
gayal_SDC := constraints/gayal_func.sdc
gayal_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(CORR_VIEWS)/corr.lef
gayal_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(CORR_VIEWS)/corr_slow.lib
gayal_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(CORR_VIEWS)/corr_fast.lib
gayal_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(CORR_VIEWS)/corr_typ.lib
gayal_GDS := $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(CORR_VIEWS)/corr.gds
# The project's metal fill covers Metal1 to Metal5 outside corr, which carries its own; the kit's
# fill then adds Activ, GatPoly and the top metals. Its Activ and GatPoly step takes about
# 20 minutes and 20 GB on this die.
gayal_FINISH := sealring metalfill fill
gayal_FINISH_SKIP := no_metal
gayal_METALFILL_ARGS := -rd exclude_cells=corr
gayal_floorplan_SCRIPTS := flow/gayal/pads.tcl flow/gayal/padmap.tcl flow/lib/scan.tcl $(BUILD)/corr/floorplan/corr.outline.tcl
gayal_gplace_SCRIPTS := flow/lib/scan.tcl flow/lib/fanout.tcl
gayal_cts_SCRIPTS := flow/lib/clock.tcl flow/lib/trunk.tcl flow/lib/scan.tcl $(BUILD)/corr/final/corr.clock.tcl
gayal_final_SCRIPTS := flow/lib/clock.tcl $(BUILD)/corr/final/corr.clock.tcl

# PAD MAP
# The pad map document is generated from the list that the floorplan reads.
.PHONY: padmap check-padmap
padmap:
	tclsh flow/gayal/padmap_rst.tcl doc/padmap.rst

check-padmap:
	@mkdir -p $(BUILD)/gayal
	tclsh flow/gayal/padmap_rst.tcl $(BUILD)/gayal/padmap.rst
	@cmp -s $(BUILD)/gayal/padmap.rst doc/padmap.rst || { echo "doc/padmap.rst differs from flow/gayal/padmap.tcl: run make padmap"; exit 1; }

# The bond pad centres of the routed chip, in pin order, for the package.
$(BUILD)/gayal/final/gayal_bondpads.csv: $(BUILD)/gayal/final/gayal.def flow/gayal/bondpads.tcl flow/gayal/padmap.tcl
	tclsh flow/gayal/bondpads.tcl $< $@

# SRAM CLOCK LATENCY
# Clock slew and data slew at the SRAM pins, slow then fast, in ns, as assumed in the plan.
SRAM_LATENCY_SLEWS := 0.15 0.06 0.09 0.04

.PHONY: sram-latency
sram-latency:
	tclsh flow/gayal/sram_latency.tcl $(SRAM_LATENCY_SLEWS)

# PICTURES
# The floorplan is drawn with its grid, the placement and the routed layout without. The routed
# layout shows its placement only, since its routing and fill cover the cells at die scale.
.PHONY: gayal-picture
gayal-picture: $(BUILD)/gayal/pdn/gayal.def $(BUILD)/gayal/dplace/gayal.def $(BUILD)/gayal/final/gayal.def
	@mkdir -p doc/figures
	$(call draw_layout,$(BUILD)/gayal/pdn/gayal.def,doc/figures/gayal_floorplan.png,900,gayal,true)
	$(call draw_layout,$(BUILD)/gayal/dplace/gayal.def,doc/figures/gayal_placed.png,900,gayal,false)
	$(call draw_layout,$(BUILD)/gayal/final/gayal.def,doc/figures/gayal_routed.png,900,gayal,false,,true)
