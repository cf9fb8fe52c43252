# SIX-LANE CHIP
# gayal_eco1 is release 1.0's design with the statistics clear of eco/ and the function mends of
# mend/, laid out from its sources by the flows of corr and the top, around its own correlator
# level corr_eco1. The patches apply to a copy of the sources under the build folder, so that
# rtl/ and tb/ keep building release 1.0.
ECO1 := $(BUILD)/gayal_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
MEND_PATCHES := $(sort $(wildcard mend/*.patch))
SIX_PATCHES := $(ECO1_PATCHES) $(MEND_PATCHES)

$(eval $(call patched_sources,$(ECO1_SRC),$(SIX_PATCHES)))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched

$(ECO1_SRC)/rtl/%.v: $(ECO1_SRC)/patched ;

# CORRELATOR
# corr_eco1 keeps corr's outline, pins, scripts and settings.
LEVELS += corr_eco1
corr_eco1_DESIGN := corr
corr_eco1_VERILOG_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(corr_VERILOG_FILES))
corr_eco1_MACROS := $(corr_MACROS)
corr_eco1_SDC := $(corr_SDC)
corr_eco1_SYNTH_KEEP := $(corr_SYNTH_KEEP)
$(foreach stage,floorplan gplace check cts final,$(eval corr_eco1_$(stage)_SCRIPTS := $(corr_$(stage)_SCRIPTS)))
corr_eco1_FINISH := $(corr_FINISH)
corr_eco1_METALFILL_ARGS := $(corr_METALFILL_ARGS)
CORR_ECO1_VIEWS := $(BUILD)/corr_eco1/final

$(BUILD)/corr_eco1/floorplan/corr.outline.tcl: $(BUILD)/corr_eco1/floorplan/corr.odb
$(BUILD)/corr_eco1/final/corr.clock.tcl: $(BUILD)/corr_eco1/final/corr.odb

# TOP LEVEL
# The top's flow and outline around corr_eco1, with the settings in flow/gayal/eco1.tcl.
LEVELS += gayal_eco1
gayal_eco1_SETUP := flow/gayal/eco1.tcl
gayal_eco1_VERILOG_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(gayal_VERILOG_FILES))
gayal_eco1_MACROS := $(gayal_MACROS)
gayal_eco1_SDC := $(gayal_SDC)
gayal_eco1_SYNTH_KEEP := $(gayal_SYNTH_KEEP)
gayal_eco1_LEFS := $(patsubst $(CORR_VIEWS)/%,$(CORR_ECO1_VIEWS)/%,$(gayal_LEFS))
$(foreach corner,slow typ fast,$(eval gayal_eco1_LIBS_$(corner) := $(patsubst $(CORR_VIEWS)/%,$(CORR_ECO1_VIEWS)/%,$(gayal_LIBS_$(corner)))))
gayal_eco1_GDS := $(patsubst $(CORR_VIEWS)/%,$(CORR_ECO1_VIEWS)/%,$(gayal_GDS))
gayal_eco1_FINISH := $(gayal_FINISH)
gayal_eco1_FINISH_SKIP := $(gayal_FINISH_SKIP)
gayal_eco1_METALFILL_ARGS := $(gayal_METALFILL_ARGS)
gayal_eco1_floorplan_SCRIPTS := $(patsubst $(BUILD)/corr/%,$(BUILD)/corr_eco1/%,$(gayal_floorplan_SCRIPTS))
gayal_eco1_gplace_SCRIPTS := $(gayal_gplace_SCRIPTS)
$(foreach stage,cts final,$(eval gayal_eco1_$(stage)_SCRIPTS := $(patsubst $(BUILD)/corr/%,$(BUILD)/corr_eco1/%,$(gayal_$(stage)_SCRIPTS))))

.PHONY: eco1-synth
eco1-synth: corr_eco1-synth gayal_eco1-synth

# OWN CHECKS
# Every check of the routed chip runs on the six-lane chip with its own levels, settings and
# output folder.
ECO1_CHECK_SETTINGS := TOP_DIR=$(ECO1) TOP_RTL="$(addprefix $(ECO1_SRC)/,$(wildcard rtl/*.v))" \
    TOP_SETTINGS="flow/gayal/setup.tcl $(gayal_eco1_SETUP)" TOP_LEFS="$(gayal_eco1_LEFS)" FLAT_TOP=gayal_eco1 \
    CORR_DIR=$(BUILD)/corr_eco1 CORR_SETTINGS=flow/corr/setup.tcl CORR_RUN=corr_eco1 \
    CHECKS=$(BUILD)/checks/gayal_eco1

.PHONY: checks-routed-eco1 checks-antenna-eco1
checks-routed-eco1: $(ECO1_SRC)/patched
	$(MAKE) -k check-reset-x check-hold-buffers check-clock check-flat-timing check-ir check-gds \
	    check-scan-flush check-floorplan-final eco1-release1-fails $(ECO1_CHECK_SETTINGS)

checks-antenna-eco1:
	$(MAKE) -k check-antenna $(ECO1_CHECK_SETTINGS)

# EARLY SIGN-OFF
# CI reads both levels' synthesized netlists. The top takes corr_eco1's routed abstract and
# timing views; its GDS is not read, so CI leaves it out.
.PHONY: corr_eco1-early eco1-early
corr_eco1-early: $(BUILD)/corr_eco1/synth/corr.v
	signoff run signoff/corr_eco1.toml --early $<

eco1-early: $(ECO1)/synth/gayal.v $(CORR_ECO1_VIEWS)/corr.lef $(foreach corner,slow typ fast,$(CORR_ECO1_VIEWS)/corr_$(corner).lib)
	signoff run signoff/gayal_eco1.toml --early $<

# PICTURES
.PHONY: eco1-picture
eco1-picture: $(BUILD)/corr_eco1/dplace/corr.def $(ECO1)/final/gayal.def
	@mkdir -p doc/figures
	$(call draw_layout,$(ECO1)/final/gayal.def,doc/figures/gayal_eco1_routed.png,900,gayal_eco1,false,,true)
