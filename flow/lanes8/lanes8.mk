# EIGHT-LANE DERIVATIVE
# The eight-lane chip is the six-lane chip's function at eight Doppler lanes. Its sources are a
# copy of rtl/ and tb/ with the six-lane chip's patches and then the lane patches in lanes8/
# applied.
LANES8 := $(BUILD)/lanes8
LANES8_SRC := $(LANES8)/src
LANES8_PATCHES := $(SIX_PATCHES) $(sort $(wildcard lanes8/*.patch))

$(eval $(call patched_sources,$(LANES8_SRC),$(LANES8_PATCHES)))

.PHONY: lanes8-src
lanes8-src: $(LANES8_SRC)/patched

$(LANES8_SRC)/rtl/%.v: $(LANES8_SRC)/patched ;

# LEVELS
# corr8 keeps corr's outline, pins and scripts, and gayal8 is the top's flow around it with its own
# outline. Both have settings of their own in flow/lanes8/.
CORR8_VIEWS := $(BUILD)/corr8/final
$(eval $(call corr_from_copy,corr8,$(LANES8_SRC),flow/lanes8/corr8.tcl))
$(eval $(call top_from_copy,gayal8,$(LANES8_SRC),corr8,flow/lanes8/gayal8.tcl))

.PHONY: lanes8-synth
lanes8-synth: corr8-synth gayal8-synth

# SUPPLY POINTS
# Sign-off's IR run feeds the grid at one point beside each core supply pad. The points follow the
# placed pads, so they are computed from gayal8's power grid and kept in its configuration, which
# check-gayal8-power holds to the layout.
GAYAL8_POWER := signoff/gayal8_power.toml
power_sources = $(PYTHON) flow/lib/power_sources.py $1 --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --out $2 \
    --source "gayal8's power grid (make gayal8-power)"

.PHONY: gayal8-power check-gayal8-power
gayal8-power: $(BUILD)/gayal8/pdn/gayal.def
	$(call power_sources,$<,$(GAYAL8_POWER))

check-gayal8-power: $(BUILD)/gayal8/pdn/gayal.def
	$(call power_sources,$<,$(BUILD)/gayal8/pdn/power.toml) > /dev/null
	@cmp -s $(BUILD)/gayal8/pdn/power.toml $(GAYAL8_POWER) \
	    || { diff $(GAYAL8_POWER) $(BUILD)/gayal8/pdn/power.toml || true; echo "FAIL gayal8 power: $(GAYAL8_POWER) differs from the power grid; run make gayal8-power"; exit 1; }
	@echo "PASS gayal8 power: $(GAYAL8_POWER) matches the power grid"

# The points of release 1.0's outline must fail against gayal8's grid.
.PHONY: selftest-gayal8-power
selftest-gayal8-power:
	$(call expect_failure,gayal8-power,$(CHECK_CASES)/gayal8_power_bad.expected) \
	    $(MAKE) --no-print-directory check-gayal8-power GAYAL8_POWER=$(CHECK_CASES)/gayal8_power_bad.toml

# OWN CHECKS
# Every check of the routed chip runs on the derivative with its own levels, settings and output
# folder.
LANES8_CHECK_SETTINGS := TOP_DIR=$(BUILD)/gayal8 TOP_RTL="$(addprefix $(LANES8_SRC)/,$(wildcard rtl/*.v))" \
    TOP_SETTINGS="flow/gayal/setup.tcl $(gayal8_SETUP)" TOP_LEFS="$(gayal8_LEFS)" FLAT_TOP=gayal8 \
    CORR_DIR=$(BUILD)/corr8 CORR_SETTINGS="flow/corr/setup.tcl $(corr8_SETUP)" CORR_RUN=corr8 \
    CHECKS=$(BUILD)/checks/gayal8

.PHONY: checks-routed-lanes8 checks-antenna-lanes8
checks-routed-lanes8: $(LANES8_SRC)/patched
	$(MAKE) -k check-reset-x check-hold-buffers check-clock check-flat-timing check-ir check-gds \
	    check-scan-flush check-floorplan-final check-gayal8-power $(LANES8_CHECK_SETTINGS)

checks-antenna-lanes8:
	$(MAKE) -k check-antenna $(LANES8_CHECK_SETTINGS)

# HAND-OFF
# gayal8 keeps release 1.0's pad order on its own pitch, so its pad map also gives the position of
# every pad and bond pad, read from its DEF. The document names the run whose layout it was read
# from, and the check holds it to the DEF of the build at hand.
PADMAP8 := doc/padmap8.rst
PADMAP8_DEF ?= $(BUILD)/gayal8/final/gayal.def
PADMAP8_RUN ?= release-4
padmap8 = tclsh flow/lanes8/padmap8.tcl $(PADMAP8_DEF) $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PADMAP8_RUN) $1

.PHONY: padmap8 check-padmap8
padmap8: $(PADMAP8_DEF)
	$(call padmap8,$(PADMAP8))

check-padmap8: $(PADMAP8_DEF)
	@mkdir -p $(BUILD)/gayal8
	$(call padmap8,$(BUILD)/gayal8/padmap8.rst) > /dev/null || { echo "FAIL padmap8: no pad map from $(PADMAP8_DEF)"; exit 1; }
	@cmp -s $(BUILD)/gayal8/padmap8.rst $(PADMAP8) \
	    || { diff $(PADMAP8) $(BUILD)/gayal8/padmap8.rst | head -n 20 || true; \
	         echo "FAIL padmap8: $(PADMAP8) differs from $(PADMAP8_DEF); run make padmap8"; exit 1; }
	@echo "PASS padmap8: $(PADMAP8) matches $(PADMAP8_DEF)"

# The hand-off of release 2.0 ships that pad map in place of release 1.0's, with gayal8's bond pads
# and clock table.
gayal8_HANDOFF_EXTRA = gayal/padmap.rst=$(PADMAP8) $(filter-out gayal/padmap.rst=%,$(call gayal_HANDOFF_EXTRA,$1))
gayal8_HANDOFF_CHECKS := check-padmap8

# EARLY SIGN-OFF
# CI reads both levels' synthesized netlists. The top takes corr8's routed abstract and timing
# views; its GDS is not read, so CI leaves it out.
.PHONY: corr8-early gayal8-early
corr8-early: $(BUILD)/corr8/synth/corr.v
	signoff run signoff/corr8.toml --early $<

gayal8-early: $(BUILD)/gayal8/synth/gayal.v $(CORR8_VIEWS)/corr.lef $(foreach corner,slow typ fast,$(CORR8_VIEWS)/corr_$(corner).lib)
	signoff run signoff/gayal8.toml --early $<

# FLOORPLAN
# The placed top against its outline, start utilization, pad sides and chains, and the supply
# points against its grid; with the placed corr8 against corr's floorplan targets.
.PHONY: check-floorplan-lanes8
check-floorplan-lanes8: $(LANES8_SRC)/patched
	$(MAKE) -k check-floorplan-corr check-floorplan-gayal check-gayal8-power selftest-gayal8-power $(LANES8_CHECK_SETTINGS)

# HISTORY WORD LOADS
# The placed paths from each copy of the history word register, for the record.
.PHONY: corr8-history-fanout
corr8-history-fanout: $(BUILD)/corr8/final/corr.odb
	@mkdir -p $(BUILD)/checks/gayal8
	SC_LIB=$(SC_LIB_slow) SRAM_LIBS="$(call sram_lib,$(corr_MACROS),slow)" NETLIST=$(BUILD)/corr8/final/corr.v \
	    SPEF=$(BUILD)/corr8/final/corr.spef SDC=$(corr_SDC) \
	    $(STA) flow/lanes8/history_fanout.tcl | tee $(BUILD)/checks/gayal8/history_fanout.log

# SIZE AT EIGHT LANES
# Cells and registers of both levels at their first synthesis, against the six-lane chip's.
.PHONY: lanes8-units
lanes8-units: $(BUILD)/corr/synth/corr.v $(BUILD)/corr8/synth/corr.v $(ECO1)/synth/gayal.v $(BUILD)/gayal8/synth/gayal.v
	@mkdir -p $(BUILD)/checks/gayal8
	$(PYTHON) flow/lib/unit_cells.py corr=$(BUILD)/corr/synth/corr.v:corr corr8=$(BUILD)/corr8/synth/corr.v:corr \
	    "six lanes"=$(ECO1)/synth/gayal.v:gayal gayal8=$(BUILD)/gayal8/synth/gayal.v:gayal \
	    | tee $(BUILD)/checks/gayal8/units.txt

# PICTURES
.PHONY: lanes8-picture
lanes8-picture: $(BUILD)/corr8/dplace/corr.def $(BUILD)/gayal8/final/gayal.def
	@mkdir -p doc/figures
	$(call draw_layout,$(BUILD)/corr8/dplace/corr.def,doc/figures/corr8_placed.png,800,corr8,false)
	$(call draw_layout,$(BUILD)/gayal8/final/gayal.def,doc/figures/gayal8_routed.png,900,gayal8,false,,true)
