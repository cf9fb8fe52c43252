SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD ?= build
NUM_CORES ?= 8

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SC_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SC_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ := typ_1p20V_25C
sram_lef = $(foreach macro,$1,$(SRAM_DIR)/lef/$(macro).lef)
sram_lib = $(foreach macro,$1,$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$2).lib)

SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
sram_gds = $(foreach macro,$1,$(SRAM_DIR)/gds/$(macro).gds)

# Pads are instantiated, never inferred. Tri-state cells and the platform's own exclusions stay out.
DONT_USE_CELLS := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*

# Scan flops come in by swap after the floorplan, so synthesis maps to plain flops only.
SYNTH_DONT_USE := $(DONT_USE_CELLS) sg13g2_sdf*

# Files inside a level are named after its design, corr or gayal, which a level built from a copy
# of the sources shares with the level it comes from. The hand-off names each folder after the
# design too.
design_of = $(or $($1_DESIGN),$1)

STAGES := floorplan pdn gplace dplace cts groute droute fill final
LEVELS := corr

# PATCHED SOURCES
# A chip other than release 1.0 is built from a copy of rtl/ and tb/ under the build folder with
# its patches applied, so that rtl/ and tb/ keep building release 1.0.
PATCHED_FROM := $(wildcard rtl/*.v) $(shell find tb -type f | sort)

# $1 folder of the copy, $2 patches in the order they apply
define patched_sources
$1/inputs.sha256: $2 $(PATCHED_FROM) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),)

$1/patched: $1/inputs.sha256
	@rm -rf $1/rtl $1/tb $$@
	@cp -r rtl tb $1/
	@for patch in $2; do patch -s -d $1 -p1 --no-backup-if-mismatch < $$$$patch; done
	@touch $$@
endef

# LEVELS FROM A COPY
# A correlator level from a copy of the sources, with corr's outline, pins, scripts and settings,
# and a top level around it with the top's flow, each with its own settings file where it has one.
# $1 level, $2 copy, $3 settings
define corr_from_copy
LEVELS += $1
$1_DESIGN := corr
$1_SETUP := $3
$1_VERILOG_FILES := $$(patsubst rtl/%,$2/rtl/%,$$(corr_VERILOG_FILES))
$1_MACROS := $$(corr_MACROS)
$1_SDC := $$(corr_SDC)
$1_SYNTH_KEEP := $$(corr_SYNTH_KEEP)
$$(foreach stage,floorplan gplace check cts final,$$(eval $1_$$(stage)_SCRIPTS := $$(corr_$$(stage)_SCRIPTS)))
$1_FINISH := $$(corr_FINISH)
$1_METALFILL_ARGS := $$(corr_METALFILL_ARGS)

$$(BUILD)/$1/floorplan/corr.outline.tcl: $$(BUILD)/$1/floorplan/corr.odb
$$(BUILD)/$1/final/corr.clock.tcl: $$(BUILD)/$1/final/corr.odb
endef

# $1 level, $2 copy, $3 its correlator level, $4 settings
define top_from_copy
LEVELS += $1
$1_DESIGN := gayal
$1_SETUP := $4
$1_VERILOG_FILES := $$(patsubst rtl/%,$2/rtl/%,$$(gayal_VERILOG_FILES))
$1_MACROS := $$(gayal_MACROS)
$1_SDC := $$(gayal_SDC)
$1_SYNTH_KEEP := $$(gayal_SYNTH_KEEP)
$1_LEFS := $$(patsubst $$(CORR_VIEWS)/%,$$(BUILD)/$3/final/%,$$(gayal_LEFS))
$$(foreach corner,slow typ fast,$$(eval $1_LIBS_$$(corner) := $$(patsubst $$(CORR_VIEWS)/%,$$(BUILD)/$3/final/%,$$(gayal_LIBS_$$(corner)))))
$1_GDS := $$(patsubst $$(CORR_VIEWS)/%,$$(BUILD)/$3/final/%,$$(gayal_GDS))
$1_FINISH := $$(gayal_FINISH)
$1_FINISH_SKIP := $$(gayal_FINISH_SKIP)
$1_METALFILL_ARGS := $$(gayal_METALFILL_ARGS)
$1_floorplan_SCRIPTS := $$(patsubst $$(BUILD)/corr/%,$$(BUILD)/$3/%,$$(gayal_floorplan_SCRIPTS))
$1_gplace_SCRIPTS := $$(gayal_gplace_SCRIPTS)
$$(foreach stage,cts final,$$(eval $1_$$(stage)_SCRIPTS := $$(patsubst $$(BUILD)/corr/%,$$(BUILD)/$3/%,$$(gayal_$$(stage)_SCRIPTS))))
endef

include tools/tools.mk
include flow/corr/corr.mk
-include flow/gayal/gayal.mk
include flow/gayal/eco1.mk
include flow/lanes8/lanes8.mk
include eco/bench.mk
include lanes8/bench.mk
include mend/bench.mk
include checks/checks.mk
include tb/bench.mk

# CONTENT STAMPS
# A stage is remade when the content of its inputs changes. The stamp file holds a hash of the
# input files and settings and is rewritten only when that hash differs, so a touched but
# unchanged file redoes nothing.
.PHONY: FORCE
FORCE:

define stamp
mkdir -p $(dir $1); new=$$(mktemp $1.XXXXXX); { sha256sum $2; echo '$3'; } | sha256sum > $$new; \
if cmp -s $$new $1; then rm $$new; else mv $$new $1; echo "$(dir $1): inputs changed"; fi
endef

# STAGE RULES
# Layout settings reach the scripts in the environment. $1 is the level.
level_env = DESIGN_NAME=$(call design_of,$1) RESULTS_DIR=$(BUILD)/$1 SDC_FILE=$($1_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
    ADDITIONAL_LEFS="$(call sram_lef,$($1_MACROS)) $($1_LEFS)" \
    SLOW_LIB_FILES="$(SC_LIB_slow) $(call sram_lib,$($1_MACROS),slow) $($1_LIBS_slow)" \
    FAST_LIB_FILES="$(SC_LIB_fast) $(call sram_lib,$($1_MACROS),fast) $($1_LIBS_fast)" \
    TYP_LIB_FILES="$(SC_LIB_typ) $(call sram_lib,$($1_MACROS),typ) $($1_LIBS_typ)" \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES)$(if $($1_SETUP), LEVEL_SETUP=$($1_SETUP))

# A level's own views (a hardened block's abstract, pads) count as stage inputs too.
layout_inputs = flow/lib/run.tcl flow/lib/flow.tcl flow/$(call design_of,$1)/setup.tcl $($1_SETUP) \
    $(firstword $(wildcard flow/$(call design_of,$1)/$2.tcl) flow/lib/$2.tcl) $($1_$2_SCRIPTS) $($1_SDC) \
    $($1_LEFS) $($1_LIBS_slow) $($1_LIBS_fast)

# $1 level, $2 stage, $3 the file that the stage starts from, $4 the stage's product (odb)
define stage_rules
$(BUILD)/$1/$2/$(call design_of,$1).$(or $4,odb): $(BUILD)/$1/$2/inputs.sha256
	$$(call run_layout,$1,$2)

$(BUILD)/$1/$2/$(call design_of,$1).def: $(BUILD)/$1/$2/$(call design_of,$1).$(or $4,odb)

$(BUILD)/$1/$2/inputs.sha256: $3 $(call layout_inputs,$1,$2) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(TOOL_VERSIONS) $(call level_env,$1))

.PHONY: $1-$2
$1-$2: $(BUILD)/$1/$2/$(call design_of,$1).$(or $4,odb)
endef

define level_rules
$(BUILD)/$1/synth/$(call design_of,$1).v: $(BUILD)/$1/synth/inputs.sha256
	$$(call run_synthesis,$1)

$(BUILD)/$1/synth/inputs.sha256: $($1_VERILOG_FILES) $($1_SDC) $(SYNTH_SCRIPT) $($1_LIBS_slow) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $($1_SYNTH_KEEP) $(call level_env,$1))

.PHONY: $1-synth
$1-synth: $(BUILD)/$1/synth/$(call design_of,$1).v

$(call stage_rules,$1,floorplan,$(BUILD)/$1/synth/$(call design_of,$1).v)
$(call stage_rules,$1,pdn,$(BUILD)/$1/floorplan/$(call design_of,$1).odb)
$(call stage_rules,$1,gplace,$(BUILD)/$1/pdn/$(call design_of,$1).odb)
$(call stage_rules,$1,dplace,$(BUILD)/$1/gplace/$(call design_of,$1).odb)
$(call stage_rules,$1,cts,$(BUILD)/$1/dplace/$(call design_of,$1).odb)
$(call stage_rules,$1,groute,$(BUILD)/$1/cts/$(call design_of,$1).odb)
$(call stage_rules,$1,droute,$(BUILD)/$1/groute/$(call design_of,$1).odb)
$(call stage_rules,$1,fill,$(BUILD)/$1/droute/$(call design_of,$1).odb)
$(call stage_rules,$1,final,$(BUILD)/$1/fill/$(call design_of,$1).odb)
$(call stage_rules,$1,check,$(BUILD)/$1/gplace/$(call design_of,$1).odb,rpt)
$(call stage_rules,$1,eco,$(BUILD)/$1/final/$(call design_of,$1).odb)

$(BUILD)/$1/final/$(call design_of,$1).v $(BUILD)/$1/final/$(call design_of,$1).lef $(BUILD)/$1/final/$(call design_of,$1).spef: $(BUILD)/$1/final/$(call design_of,$1).odb

$(BUILD)/$1/final/$(call design_of,$1).gds: $(BUILD)/$1/final/$(call design_of,$1).def flow/lib/stream.py flow/lib/metal_fill.py $($1_GDS)
	$$(call stream_layout,$1)
	$$(call finish_layout,$1)

$(BUILD)/$1/final/$(call design_of,$1)_%.lib: $(BUILD)/$1/final/$(call design_of,$1).odb flow/lib/views.tcl
	$$(call write_view,$1,$$*)

.PHONY: $1-views
$1-views: $(foreach corner,slow typ fast,$(BUILD)/$1/final/$(call design_of,$1)_$(corner).lib) $(BUILD)/$1/final/$(call design_of,$1).gds
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The floorplan stage also writes corr's outline and SRAM stacks for the top.
$(BUILD)/corr/floorplan/corr.outline.tcl: $(BUILD)/corr/floorplan/corr.odb

# The final stage also writes the mean clock latency of corr's registers for the top's tree.
$(BUILD)/corr/final/corr.clock.tcl: $(BUILD)/corr/final/corr.odb

# EQUIVALENCE
# The netlist of global placement, with its stitched chains, against the RTL.
$(BUILD)/corr/equiv/passed: $(BUILD)/corr/equiv.inputs.sha256
	$(call run_equivalence,corr,$(BUILD)/corr/gplace/corr.v,scan_out,scan_en test_mode)

$(BUILD)/corr/equiv.inputs.sha256: $(BUILD)/corr/gplace/corr.odb $(corr_VERILOG_FILES) tools/equiv.tcl tools/tools.mk FORCE
	@$(call stamp,$@,$(BUILD)/corr/gplace/corr.v $(filter-out FORCE,$^),$(TOOL_VERSIONS))

.PHONY: corr-equiv
corr-equiv: $(BUILD)/corr/equiv/passed

# CONTINUOUS INTEGRATION
# The main partition through global placement, its floorplan and scan targets, and the
# equivalence of the placed netlist to the RTL.
.PHONY: ci-corr test
ci-corr: corr-check corr-equiv

# The test command of the README and of CI; it runs every step and prints a closing count.
test:
	bash tests/run_all.sh

# The early sign-off run holds the constraints of the placed design to their limits.
.PHONY: corr-early gayal-early
corr-early: $(BUILD)/corr/gplace/corr.def
	signoff run signoff/corr.toml --early $<

# CI does not place the top, so its early run reads the synthesized netlist.
gayal-early: $(BUILD)/gayal/synth/gayal.v corr-views
	signoff run signoff/gayal.toml --early $<

.PHONY: clean-corr
clean-corr:
	rm -rf $(BUILD)/corr

.PHONY: help
help:
	@echo "make LEVEL-STAGE    one level up to a stage; levels: $(LEVELS)"
	@echo "                    stages: synth $(STAGES) check views eco"
	@echo "make ci-corr        corr through global placement, its checks and equivalence"
	@echo "make corr-early     early sign-off of the placed corr"
	@echo "make corr-picture   picture of the placed corr for the documents"
	@echo "make gayal-views    the top to its sealed, filled GDS and timing views"
	@echo "make handoff        both levels' GDS, LEF, Liberty, netlist, SPEF and SDC in $(HANDOFF)"
	@echo "make check-handoff  reads every hand-off view back with the tools' own readers"
	@echo "make integration-table  the hand-off's SRAM clock table into doc/integration.rst"

# HAND-OFF
# Chip integration takes each level's routed views and sign-off's parasitics of the same layouts.
# The sub-make holds every level's final stage and GDS (-o), so that the hand-off never rebuilds a
# layout that sign-off judged. It writes only the timing views that are missing or older than their
# database, the SRAM clock table and the bond pad list. A view that cannot be found is listed in
# the manifest as missing, and check-handoff fails on it.
# Another release takes its own level set and folder, for example
# make handoff HANDOFF_LEVELS="corr_eco1 gayal_eco1" RELEASE=1.1.1 HANDOFF=build/handoff_1.1.1
RELEASE ?= 1.0
HANDOFF_LEVELS ?= corr gayal
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF).work
TIMING_CORNERS := slow typ fast
MODES := func shift
RC_slow := rcmax
RC_typ := rcnom
RC_fast := rcmin

# $1 level, $2 its design; each entry is FILE=SOURCE, the file named inside the hand-off. A level's
# own extras, where it has them, replace its design's.
handoff_views = $2/$2.gds=$(BUILD)/$1/final/$2.gds $2/$2.v=$(BUILD)/$1/final/$2.v $2/$2.lef=$(BUILD)/$1/final/$2.lef \
    $(foreach corner,$(TIMING_CORNERS),$2/$2_$(corner).lib=$(BUILD)/$1/final/$2_$(corner).lib \
        $2/$2_$(corner)_$(RC_$(corner)).spef=$(SIGNOFF_OUT)/$1/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
    $(foreach mode,$(MODES),$2/$2_$(mode).sdc=constraints/$2_$(mode).sdc) \
    $(call $(if $(value $1_HANDOFF_EXTRA),$1,$2)_HANDOFF_EXTRA,$1)

gayal_HANDOFF_EXTRA = gayal/padmap.rst=doc/padmap.rst gayal/bondpads.csv=$(BUILD)/$1/final/gayal_bondpads.csv \
    gayal/sram_clocks.rst=$(HANDOFF_WORK)/sram_clocks.rst gayal/sram_clocks.csv=$(HANDOFF_WORK)/sram_clocks.csv

# Timing views are made here only for a level that the stage rules build, a derivative's included.
# An ECO level's views come from its own rules, run before the hand-off.
HANDOFF_TOP = $(lastword $(HANDOFF_LEVELS))
HANDOFF_CORR = $(firstword $(HANDOFF_LEVELS))
handoff_built = $(filter $(LEVELS),$(HANDOFF_LEVELS))
handoff_inputs = $(foreach level,$(handoff_built),$(foreach corner,$(TIMING_CORNERS),$(BUILD)/$(level)/final/$(call design_of,$(level))_$(corner).lib)) \
    $(BUILD)/$(HANDOFF_TOP)/final/gayal_bondpads.csv
handoff_hold = $(foreach level,$(HANDOFF_LEVELS),-o $(BUILD)/$(level)/final/inputs.sha256 \
    -o $(BUILD)/$(level)/final/$(call design_of,$(level)).gds)

# An ECO level keeps the top's pads, so its bond pads come from its own DEF in the same way.
$(BUILD)/%/final/gayal_bondpads.csv: $(BUILD)/%/final/gayal.def flow/gayal/bondpads.tcl flow/gayal/padmap.tcl
	tclsh flow/gayal/bondpads.tcl $< $@

.PHONY: handoff handoff-collect integration-table
handoff:
	$(MAKE) $(handoff_hold) handoff-collect

# The pad map documents are held to their sources first, and a top may add its own.
HANDOFF_CHECKS = check-padmap $($(HANDOFF_TOP)_HANDOFF_CHECKS)

# The clock check runs again on the sign-off outputs of the top and of the correlator level below it,
# so that the table matches the parasitics shipped. A missed target does not stop the hand-off: the
# table carries each target's verdict. The table names the commit, and the manifest lists any file
# that differs from it.
handoff-collect: $(handoff_inputs) $(HANDOFF_CHECKS)
	@rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK)
	-$(MAKE) -k check-clock CHECKS=$(HANDOFF_WORK) FLAT_TOP=$(HANDOFF_TOP) CORR_RUN=$(HANDOFF_CORR)
	commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=all)" ]; then commit="$$commit (with the changes listed in the manifest)"; fi; \
	$(PYTHON) checks/sram_clock_table.py --corner slow=$(HANDOFF_WORK)/clock_slow.csv fast=$(HANDOFF_WORK)/clock_fast.csv \
	    --signoff $(SIGNOFF_OUT)/$(HANDOFF_TOP)/report.json --commit "$$commit" --release $(RELEASE) \
	    --rst $(HANDOFF_WORK)/sram_clocks.rst --csv $(HANDOFF_WORK)/sram_clocks.csv
	rm -rf $(HANDOFF)
	$(PYTHON) flow/lib/handoff.py $(HANDOFF) --release $(RELEASE) --source . --build $(realpath $(BUILD)) \
	    $(foreach level,$(HANDOFF_LEVELS),--signoff $(call design_of,$(level))=$(SIGNOFF_OUT)/$(level)/report.json) \
	    $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level),$(call design_of,$(level))))

# The integration notes carry the hand-off's SRAM clock table, one place a release. Release 1.0's
# place keeps its unnamed markers, for example
# make integration-table RELEASE=2.0 HANDOFF=build/handoff_2.0
integration-table:
	$(PYTHON) checks/sram_clock_table.py --splice $(HANDOFF)/gayal/sram_clocks.rst doc/integration.rst \
	    $(if $(filter-out 1.0,$(RELEASE)),--release $(RELEASE))

# PICTURES
# The placed correlator, as shown in the documents.
.PHONY: corr-picture
corr-picture: $(BUILD)/corr/dplace/corr.def
	@mkdir -p doc/figures
	$(call draw_layout,$<,doc/figures/corr_placed.png,800,corr,false)

# SIGN-OFF
# Every level from its sources to GDS: release 1.0's corr and top, the six-lane chip's corr_eco1
# and gayal_eco1, and the eight-lane chip's corr8 and gayal8. Then the sign-off command on each
# level, a top after its correlator because its run reads that verdict, the project's own checks
# on the three routed chips, and the comparison of the released layouts with their recorded
# digests. Make orders the steps by what each reads and runs the rest side by side; the kit's fill
# and the sign-off runs take one of two slots each (flow/lib/heavy.sh), because one fill alone
# needs about 20 GB. The strict antenna decks (about 3 GB) run beside them, since in slots they
# kept the ECO's fill waiting for an hour in release-4. The steps after the build run even when one fails,
# and only SIGNOFF PASS counts as passed. Each run records its figures in runs/signoff.csv. The
# release bars compare with that record, so they run after it on the same build, for example
# make signoff-corr signoff-gayal signoff-corr_eco1 signoff-gayal_eco1 signoff-corr8 signoff-gayal8 SIGNOFF_ARGS=--release.
# A level's bars may also start while make signoff goes on, once its recording run has ended, with
# HEAVY= and an output folder of their own: SIGNOFF_OUT=build/signoff_release and
# SIGNOFF_ARGS="--release --out build/signoff_release/LEVEL" (runs/release2.rst).
SIGNOFF_ARGS ?= --record
SIGNOFF_LEVELS := corr gayal corr_eco1 gayal_eco1 corr8 gayal8
HEAVY = bash flow/lib/heavy.sh $(BUILD)/heavy 2

# The top benches have ten runs, which stay inside sign-off's 40 s for all runs only with at most
# four at a time.
gayal_eco1_SIGNOFF_JOBS := -j 4
gayal8_SIGNOFF_JOBS := -j 4

# What each run reads, and the run whose verdict it needs.
signoff_reads_corr := corr-views
signoff_reads_gayal := $(BUILD)/gayal/final/gayal.gds
signoff_reads_corr_eco1 := corr_eco1-views
signoff_reads_gayal_eco1 := $(BUILD)/gayal_eco1/final/gayal.gds
signoff_reads_corr8 := corr8-views
signoff_reads_gayal8 := $(BUILD)/gayal8/final/gayal.gds
signoff_after_gayal := corr
signoff_after_gayal_eco1 := corr_eco1
signoff_after_gayal8 := corr8

# A run leaves its exit status in NAME.status, so that a failed run stops nothing after it.
SIGNOFF_STEPS := $(addprefix signoff-step-,$(SIGNOFF_LEVELS)) signoff-step-checks signoff-step-checks-eco1 \
    signoff-step-checks-lanes8 signoff-step-antennas signoff-step-antenna-eco1 signoff-step-antennas-lanes8 \
    signoff-step-release-defs

.PHONY: signoff signoff-verdict $(SIGNOFF_STEPS) $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/*.status
	status=0; $(MAKE) -k -j8 $(SIGNOFF_STEPS) || status=1; $(MAKE) signoff-verdict || status=1; exit $$status

# $1 step name; the command follows the call
record_status = @mkdir -p $(SIGNOFF_OUT) && status=0 &&
record_end = || status=$$?; echo $$status > $(SIGNOFF_OUT)/$1.status

.SECONDEXPANSION:
$(addprefix signoff-step-,$(SIGNOFF_LEVELS)): signoff-step-%: $$(signoff_reads_$$*) $$(addprefix signoff-step-,$$(signoff_after_$$*))
	$(record_status) $(MAKE) signoff-$* $(call record_end,$*)

signoff-step-checks: signoff-step-gayal signoff-step-antennas
	$(record_status) $(MAKE) -k checks-routed $(call record_end,checks)

signoff-step-checks-eco1: signoff-step-gayal_eco1 signoff-step-antenna-eco1
	$(record_status) $(MAKE) -k checks-routed-eco1 $(call record_end,checks-eco1)

signoff-step-checks-lanes8: signoff-step-gayal8
	$(record_status) $(MAKE) -k checks-routed-lanes8 $(call record_end,checks-lanes8)

# The strict antenna decks read only the GDS, so they start as soon as it is written.
signoff-step-antennas: $(BUILD)/corr/final/corr.gds $(BUILD)/gayal/final/gayal.gds
	$(record_status) $(MAKE) -k $(CHECKS)/antenna_corr.lyrdb $(CHECKS)/antenna_gayal.lyrdb $(call record_end,antennas)

signoff-step-antenna-eco1: $(BUILD)/corr_eco1/final/corr.gds $(ECO1)/final/gayal.gds
	$(record_status) $(MAKE) -k checks-antenna-eco1 $(call record_end,antenna-eco1)

signoff-step-antennas-lanes8: $(BUILD)/corr8/final/corr.gds $(BUILD)/gayal8/final/gayal.gds
	$(record_status) $(MAKE) -k checks-antenna-lanes8 $(call record_end,antennas-lanes8)

signoff-step-release-defs: $(foreach level,$(RELEASED_LEVELS),$(call released_def,$(level)))
	$(record_status) $(MAKE) check-release-defs $(call record_end,release-defs)

# A step that never ran, because what it reads could not be built, has no status and fails.
signoff-verdict:
	@failed=0; for step in $(patsubst signoff-step-%,%,$(SIGNOFF_STEPS)); do \
	    status=$$(cat $(SIGNOFF_OUT)/$$step.status 2>/dev/null || echo "never ran"); \
	    if [ "$$status" = 0 ]; then echo "PASS  $$step"; else echo "FAIL  $$step ($$status)"; failed=1; fi; \
	done; exit $$failed

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(HEAVY) signoff run signoff/$*.toml $($*_SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(SIGNOFF_OUT)/$*.log
	@tail -n 1 $(SIGNOFF_OUT)/$*.log | grep -q '^SIGNOFF PASS' || { echo "$*: not signed off"; exit 1; }
