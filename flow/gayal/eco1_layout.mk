# ECO 1: STATISTICS CLEAR
# The Makefile no longer includes this file. It made release 1.1's layout as flow/gayal/eco1.mk at
# release 1.1's commit and at commit 21d5252 (tag v2.0), where it also defined patched_sources.
# Release 1.1 is release 1.0's routed top with the change in eco/ made as a functional ECO. The
# patches apply to a copy of the sources under the build folder, so that rtl/ and tb/ keep
# building release 1.0.
ECO1 := $(BUILD)/gayal_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
$(eval $(call patched_sources,$(ECO1_SRC),$(ECO1_PATCHES)))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched

# SYNTHESIS
# The patched RTL goes through the top's own synthesis script and settings.
ECO1_VERILOG_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(gayal_VERILOG_FILES))

$(ECO1)/synth/inputs.sha256: $(ECO1_SRC)/patched $(SYNTH_SCRIPT) $(gayal_SDC) $(gayal_LIBS_slow) FORCE
	@$(call stamp,$@,$(ECO1_VERILOG_FILES) $(filter-out FORCE,$^),$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(gayal_SYNTH_KEEP) $(call level_env,gayal))

$(ECO1)/synth/gayal.v: $(ECO1)/synth/inputs.sha256
	$(call run_synthesis,gayal,$(ECO1)/synth,$(ECO1_VERILOG_FILES))

.PHONY: eco1-synth
eco1-synth: $(ECO1)/synth/gayal.v

# PATCH
# The changed registers are those of the always blocks that the RTL patch touches; the
# equivalence check of the result shows that none is missing.
ECO1_REGISTERS := u_regs.u_*.count[[]* u_regs.u_sweep_monitor.sweep_max[[]*
ECO1_START := $(BUILD)/gayal/final/gayal.odb

$(ECO1)/eco1_patch/patch.tcl: $(BUILD)/gayal/synth/gayal.v $(ECO1)/synth/gayal.v flow/lib/eco_cones.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/lib/eco_cones.py $(BUILD)/gayal/synth/gayal.v $(ECO1)/synth/gayal.v --tcl $@ \
	    --report $(ECO1)/eco1_patch/patch.rpt --registers $(foreach pattern,$(ECO1_REGISTERS),'$(pattern)')

# $1 stage, $2 the file that it starts from
define eco1_stage
$(ECO1)/$1/gayal.odb: $(ECO1)/$1/inputs.sha256
	$$(call run_layout,gayal,$1,$(ECO1),ECO_START=$(ECO1_START) ECO_PATCH=$(ECO1)/eco1_patch/patch.tcl)

$(ECO1)/$1/inputs.sha256: $2 flow/gayal/$1.tcl flow/lib/flow.tcl flow/lib/run.tcl flow/gayal/setup.tcl $(gayal_SDC) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(TOOL_VERSIONS) $(call level_env,gayal))
endef

$(eval $(call eco1_stage,eco1_patch,$(ECO1)/eco1_patch/patch.tcl $(ECO1_START)))
$(eval $(call eco1_stage,eco1_route,$(ECO1)/eco1_patch/gayal.odb))

.PHONY: eco1-patch eco1-route
eco1-patch: $(ECO1)/eco1_patch/gayal.odb
eco1-route: $(ECO1)/eco1_route/gayal.odb

# FINAL
# The routed and filled ECO goes through the top's own final stage, which opens the fill stage.
$(ECO1)/fill/gayal.odb: $(ECO1)/eco1_route/gayal.odb
	@mkdir -p $(dir $@)
	cp $< $@

$(eval $(call eco1_stage,final,$(ECO1)/fill/gayal.odb))

$(ECO1)/final/gayal.def $(ECO1)/final/gayal.v $(ECO1)/final/gayal.spef $(ECO1)/final/gayal.lef: $(ECO1)/final/gayal.odb

# The GDS is streamed and finished as the top's: seal ring, metal fill and the kit's fill.
$(ECO1)/final/gayal.gds: ECO_DIR = $(ECO1)
$(ECO1)/final/gayal.gds: $(ECO1)/final/gayal.def flow/lib/stream.py flow/lib/metal_fill.py $(gayal_GDS)
	$(call stream_layout,gayal)
	$(call finish_layout,gayal)

$(ECO1)/final/gayal_%.lib: ECO_DIR = $(ECO1)
$(ECO1)/final/gayal_%.lib: $(ECO1)/final/gayal.odb flow/lib/views.tcl
	$(call write_view,gayal,$*)

.PHONY: eco1-final eco1-views
eco1-final: $(ECO1)/final/gayal.odb
eco1-views: $(foreach corner,slow typ fast,$(ECO1)/final/gayal_$(corner).lib) $(ECO1)/final/gayal.gds

# FROZEN CHECK
# The [frozen] table of the sign-off configuration lists the removed cells by name.
.PHONY: eco1-frozen-list check-eco1-frozen
eco1-frozen-list: $(ECO1)/eco1_patch/gayal.odb
	$(PYTHON) flow/lib/eco_frozen.py $(ECO1)/eco1_patch/removed.txt signoff/gayal_eco1.toml

check-eco1-frozen: $(ECO1)/eco1_patch/gayal.odb
	$(PYTHON) flow/lib/eco_frozen.py --check $(ECO1)/eco1_patch/removed.txt signoff/gayal_eco1.toml

# OWN CHECKS
# Every check of the routed top runs again on the ECO layout, with its own output folder. corr is
# unchanged, so its strict antenna run is not repeated.
ECO1_CHECK_SETTINGS := TOP_DIR=$(ECO1) TOP_RTL="$(addprefix $(ECO1_SRC)/,$(wildcard rtl/*.v))" FLAT_TOP=gayal_eco1 \
    CHECKS=$(BUILD)/checks/gayal_eco1

.PHONY: checks-routed-eco1
checks-routed-eco1: $(ECO1_SRC)/patched
	$(MAKE) -k check-reset-x check-hold-buffers check-clock check-flat-timing check-ir check-gds check-antenna-gayal \
	    check-scan-flush check-floorplan-final check-eco1-frozen eco1-release1-fails $(ECO1_CHECK_SETTINGS)

# EARLY SIGN-OFF
# As for release 1.0's top, CI reads the synthesized netlist of the patched RTL.
.PHONY: eco1-early
eco1-early: $(ECO1)/synth/gayal.v corr-views
	signoff run signoff/gayal_eco1.toml --early $<

# A removed cell that the list misses must fail the check.
.PHONY: selftest-eco-frozen
selftest-eco-frozen:
	$(call expect_failure,eco-frozen,$(CHECK_CASES)/eco_frozen_bad.expected) \
	    $(PYTHON) flow/lib/eco_frozen.py --check $(CHECK_CASES)/eco_frozen_bad.txt $(CHECK_CASES)/eco_frozen_bad.toml

# PICTURE
# The cells that the ECO added to release 1.0's routed top, fill aside, over the die with every
# other standard cell hidden.
.PHONY: eco1-picture
eco1-picture: $(ECO1)/final/gayal.def $(BUILD)/gayal/final/gayal.def
	@mkdir -p doc/figures
	$(PYTHON) flow/lib/added_cells.py $(BUILD)/gayal/final/gayal.def $< $(ECO1)/final/added_cells.txt
	$(call draw_layout,$<,doc/figures/gayal_eco1_cells.png,900,gayal,false,$(ECO1)/final/added_cells.txt)
