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

# LEVELS
# corr_eco1 keeps corr's outline, pins, scripts and settings, and gayal_eco1 is the top's flow and
# outline around it, with the settings in flow/gayal/eco1.tcl.
CORR_ECO1_VIEWS := $(BUILD)/corr_eco1/final
$(eval $(call corr_from_copy,corr_eco1,$(ECO1_SRC),))
$(eval $(call top_from_copy,gayal_eco1,$(ECO1_SRC),corr_eco1,flow/gayal/eco1.tcl))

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
