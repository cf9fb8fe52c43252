# SETTINGS
CHECKS := $(BUILD)/checks
CHECK_CASES := tests/cases/checks
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
STA := sta -no_splash -threads 2 -exit
SIGNOFF_OUT := $(BUILD)/signoff
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The placed database that CI holds to the floorplan and scan targets; final after routing.
CHECK_STAGE ?= gplace

# The top's build folder, RTL, settings and views, which an ECO of the top or a derivative replaces,
# and the correlator's build folder, settings and sign-off run.
TOP_DIR ?= $(BUILD)/gayal
TOP_RTL ?= $(wildcard rtl/*.v)
TOP_SETTINGS ?= flow/gayal/setup.tcl
TOP_LEFS ?= $(gayal_LEFS)
CORR_DIR ?= $(BUILD)/corr
CORR_SETTINGS ?= flow/corr/setup.tcl
CORR_RUN ?= corr

CHECK_MACROS := $(sort $(corr_MACROS) $(gayal_MACROS))
CHECK_LEFS_corr := $(TECH_LEF) $(SC_LEF) $(call sram_lef,$(corr_MACROS))
CHECK_LEFS_gayal = $(TECH_LEF) $(SC_LEF) $(call sram_lef,$(CHECK_MACROS)) $(TOP_LEFS)

# Sign-off's corner names, and the SRAM latency slews of the plan (clock, data) at each corner.
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
SRAM_SLEWS_slow := $(wordlist 1,2,$(SRAM_LATENCY_SLEWS))
SRAM_SLEWS_fast := $(wordlist 3,4,$(SRAM_LATENCY_SLEWS))

# The simulator call comes from tools/tools.mk, and KLayout's Python from the environment.
check_simulator = $(if $(value simulate),,$(error tools/tools.mk defines no 'simulate' for the check benches))
check_klayout = $(if $(KLAYOUT_PYTHON),,$(error no Python with KLayout's module: set PYTHON_EXE))

# $1 name, $2 file of the expected FAIL lines; the command follows the call
expect_failure = @mkdir -p $(CHECKS) && $(PYTHON) checks/expect_failure.py $1 $2 $(CHECKS)/selftest_$1.log --

# FLOORPLAN AND SCAN
corr_CHAINS := 'scan_in[0]>scan_out[0]' 'scan_in[1]>scan_out[1]' 'scan_in[2]>scan_out[2]'
gayal_CHAINS := 'u_corr/scan_out[0]>u_pad_scan_out0/c2p' 'u_corr/scan_out[1]>u_pad_scan_out1/c2p' \
    'u_corr/scan_out[2]>u_pad_scan_out2/c2p'
gayal_ENTRIES := 'u_pad_scan_in0/p2c>u_corr/scan_in[0]' 'u_pad_scan_in1/p2c>u_corr/scan_in[1]' \
    'u_pad_scan_in2/p2c>u_corr/scan_in[2]'

.PHONY: check-floorplan-corr check-floorplan-gayal
check-floorplan-corr: $(CORR_DIR)/$(CHECK_STAGE)/corr.def
	@mkdir -p $(CHECKS)
	$(PYTHON) checks/floorplan.py --level corr --def $< --lef $(CHECK_LEFS_corr) \
	    --settings $(CORR_SETTINGS) --chain $(corr_CHAINS) | tee $(CHECKS)/floorplan_corr.log

check-floorplan-gayal: $(TOP_DIR)/$(CHECK_STAGE)/gayal.def $(TOP_DIR)/synth/gayal.v $(CORR_DIR)/synth/corr.v
	@mkdir -p $(CHECKS)
	$(PYTHON) checks/floorplan.py --level gayal --def $< --lef $(CHECK_LEFS_gayal) \
	    --settings $(TOP_SETTINGS) flow/gayal/padmap.tcl \
	    --netlist $(TOP_DIR)/synth/gayal.v:gayal $(CORR_DIR)/synth/corr.v:corr \
	    --chain $(gayal_CHAINS) --entry $(gayal_ENTRIES) | tee $(CHECKS)/floorplan_gayal.log

# RESET UNKNOWNS
# The chip's RTL from power-up in four states, with the kit's cell, pad and SRAM models.
KIT_VERILOG := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(CHECK_MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)

# $1 list file, $2 its lines after the common options
define file_list
@mkdir -p $(dir $1)
@printf '%s\n' '--timescale 1ns/1ps' '+define+FUNCTIONAL' $2 > $1
endef

.PHONY: check-reset-x
check-reset-x:
	$(check_simulator)
	$(call file_list,$(CHECKS)/reset_x.f,$(KIT_VERILOG) $(TOP_RTL) checks/reset_x_tb.sv)
	$(call simulate,$(CHECKS)/reset_x.f,reset_x_tb,1) | tee $(CHECKS)/reset_x.log

# HOLD BUFFERS
.PHONY: check-hold-buffers
check-hold-buffers: $(CORR_DIR)/final/corr.def $(TOP_DIR)/final/gayal.def
	@mkdir -p $(CHECKS)
	$(PYTHON) checks/hold_buffers.py --def corr=$(CORR_DIR)/final/corr.def gayal=$(TOP_DIR)/final/gayal.def \
	    --lef $(CHECK_LEFS_gayal) | tee $(CHECKS)/hold_buffers.log

# FLAT TIMING AND CLOCK TARGETS
# Both levels as one design from sign-off's routed netlists and parasitics, one corner a session.
# FLAT_TOP names the top's sign-off run, which an ECO of the top replaces.
FLAT_TOP ?= gayal

# $1 corner
flat_libs = $(SC_LIB_$1) $(call sram_lib,$(CHECK_MACROS),$1) $(filter-out $(CORR_VIEWS)/%,$(gayal_LIBS_$1))
flat_env = CHECK_CORNER=$1 CHECK_LIBS="$(call flat_libs,$1)" CHECK_TOP=gayal \
    CHECK_NETLISTS="$(SIGNOFF_OUT)/$(CORR_RUN)/layout/final.v $(SIGNOFF_OUT)/$(FLAT_TOP)/layout/final.v" \
    CHECK_SPEF="gayal=$(SIGNOFF_OUT)/$(FLAT_TOP)/parasitics/$(SIGNOFF_CORNER_$1).spef u_corr=$(SIGNOFF_OUT)/$(CORR_RUN)/parasitics/$(SIGNOFF_CORNER_$1).spef"

.PHONY: check-clock
check-clock: check-clock-slow check-clock-fast

check-clock-slow check-clock-fast: check-clock-%:
	@mkdir -p $(CHECKS)
	$(call flat_env,$*) CHECK_SDC=constraints/gayal_func.sdc CHECK_SRAM_SLEWS="$(SRAM_SLEWS_$*)" \
	    CHECK_INSERTION=3.5 CHECK_SKEW=0.6 CHECK_REPORT=$(CHECKS)/clock_$*.rpt \
	    $(STA) checks/clock_targets.tcl | tee $(CHECKS)/clock_$*.log

FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: check-flat-timing
check-flat-timing: $(addprefix check-flat-,$(FLAT_RUNS))

$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%:
	@mkdir -p $(CHECKS)
	$(call flat_env,$(lastword $(subst -, ,$*))) CHECK_MODE=$(firstword $(subst -, ,$*)) \
	    CHECK_SDC=constraints/gayal_$(firstword $(subst -, ,$*)).sdc CHECK_REPORT=$(CHECKS)/flat_$*.rpt \
	    $(STA) checks/flat_timing.tcl | tee $(CHECKS)/flat_$*.log

# IR DROP AND CURRENT DENSITY
.PHONY: check-ir
check-ir:
	@mkdir -p $(CHECKS)
	$(PYTHON) checks/ir_drop.py --limit 2.5 --lef $(CHECK_LEFS_gayal) \
	    --report gayal=$(SIGNOFF_OUT)/$(FLAT_TOP)/report.json corr=$(SIGNOFF_OUT)/$(CORR_RUN)/report.json \
	    --grid gayal=$(SIGNOFF_OUT)/$(FLAT_TOP)/layout/final.def:$(SIGNOFF_OUT)/$(FLAT_TOP)/ir \
	        corr=$(SIGNOFF_OUT)/$(CORR_RUN)/layout/final.def:$(SIGNOFF_OUT)/$(CORR_RUN)/ir | tee $(CHECKS)/ir.log

# SEAL RING AND FILL
CHIP_GDS ?= $(TOP_DIR)/final/gayal.gds

.PHONY: check-gds
check-gds: $(CHIP_GDS)
	$(check_klayout)
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) checks/gds_finish.py --gds $< --layers $(KIT_LAYERS) --top gayal | tee $(CHECKS)/gds.log

# ANTENNAS
# The kit's antenna deck credits a diode to a net where only a higher metal joins it, and
# sign-off cannot see antennas on the nets that cross corr's edge. The strict copy, written
# here at run time, takes each layer's ratio only where no diode joins the net up to that layer.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(CHECKS)/antenna_strict.drc
ANTENNA_THREADS ?= 4

# Every edit must take, since a copy that sed left unchanged is the lenient deck again. The copy
# is replaced only when it differs, so an edit elsewhere in this file reruns no layout.
$(ANTENNA_DECK): $(KIT_DECKS)/antenna.drc checks/checks.mk
	@mkdir -p $(CHECKS)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|  script_dir = '$(KIT_DECKS)'|" \
	    $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" -eq 4 \
	    || { echo "FAIL antenna deck: the edits did not change exactly four lines of $<" >&2; exit 1; }
	@for expected in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var}) / area" \
	        "script_dir = '$(KIT_DECKS)'"; do \
	    grep -qF "$$expected" $@.new || { echo "FAIL antenna deck: no '$$expected' in the strict copy" >&2; exit 1; }; \
	done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: written"; fi

# $1 GDS, $2 top cell, $3 report. KLayout takes a relative report path from the deck's folder, and
# exits 0 when it cannot write the report, so paths are absolute and the report must exist. A deck
# takes about 3 GB at a top (runs/checks_routed.rst), so it holds none of the slots that keep the
# fills and sign-off runs apart.
antenna_run = rm -f $3 && klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $1) -rd topcell=$2 -rd report=$(abspath $3) \
    -rd threads=$(ANTENNA_THREADS) > $(basename $3).log 2>&1 && test -s $3 \
    || { tail -n 20 $(basename $3).log; echo "FAIL antenna deck: no report $3" >&2; exit 1; }

$(CHECKS)/antenna_corr.lyrdb: $(CORR_DIR)/final/corr.gds $(ANTENNA_DECK)
	$(call antenna_run,$<,corr,$@)

$(CHECKS)/antenna_gayal.lyrdb: $(CHIP_GDS) $(ANTENNA_DECK)
	$(call antenna_run,$<,gayal,$@)

.PHONY: check-antenna check-antenna-corr check-antenna-gayal
check-antenna: check-antenna-corr check-antenna-gayal

check-antenna-corr check-antenna-gayal: check-antenna-%: $(CHECKS)/antenna_%.lyrdb
	$(PYTHON) checks/antenna.py --report $*=$< --pending signoff/pending | tee $(CHECKS)/antenna_$*.txt

# SCAN FLUSH
# Shift through every chain of the routed netlists, from the scan inputs to the scan outputs.
# The top's netlist holds the bond pads, which the kit models nowhere.
.PHONY: check-scan-flush check-scan-flush-corr
check-scan-flush: $(CORR_DIR)/final/corr.v $(TOP_DIR)/final/gayal.v
	$(check_simulator)
	$(call file_list,$(CHECKS)/scan_flush.f,$(KIT_VERILOG) checks/bondpad_70x70.v $^ checks/scan_flush_tb.sv)
	$(call simulate,$(CHECKS)/scan_flush.f,scan_flush_tb,1) \
	    +scan_flops=$$($(PYTHON) checks/scan_flops.py $(TOP_DIR)/final/gayal.v:gayal $(CORR_DIR)/final/corr.v:corr) \
	    | tee $(CHECKS)/scan_flush.log

check-scan-flush-corr: $(CORR_DIR)/final/corr.v
	$(check_simulator)
	$(call file_list,$(CHECKS)/scan_flush_corr.f,+define+SCAN_PARTITION $(KIT_VERILOG) $< checks/scan_flush_tb.sv)
	$(call simulate,$(CHECKS)/scan_flush_corr.f,scan_flush_tb,1) \
	    +scan_flops=$$($(PYTHON) checks/scan_flops.py $<:corr) | tee $(CHECKS)/scan_flush_corr.log

# HAND-OFF VIEWS
# Every view of the hand-off read back with the tools' own readers, against each level's routed DEF
# and sign-off's reports. The bond pads, pad corners and pad ring fillers have no timing model.
HANDOFF_BLACK_BOXES := bondpad_70x70 sg13g2_Corner 'sg13g2_Filler*'

# $1 hand-off folder, $2 LEVEL=DEF pairs from the lowest level up, $3 LEVEL=REPORT pairs
handoff_check = $(KLAYOUT_PYTHON) checks/handoff_views.py --dir $1 --def $2 --signoff $3 --tech-lef $(TECH_LEF) \
    --libs $(foreach corner,$(TIMING_CORNERS),'$(corner)=$(call flat_libs,$(corner))') \
    --rc $(foreach corner,$(TIMING_CORNERS),$(corner)=$(RC_$(corner))) --black-box $(HANDOFF_BLACK_BOXES)

.PHONY: check-handoff
check-handoff:
	$(check_klayout)
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_check,$(HANDOFF),$(foreach level,$(HANDOFF_LEVELS),$(call design_of,$(level))=$(BUILD)/$(level)/final/$(call design_of,$(level)).def),\
	    $(foreach level,$(HANDOFF_LEVELS),$(call design_of,$(level))=$(SIGNOFF_OUT)/$(level)/report.json)) \
	    --source . --macros $(CHECK_MACROS) --clock-table gayal/sram_clocks.csv | tee $(HANDOFF_WORK)/handoff.log

# MUTANT SURVIVORS
# Sign-off's last draw left mutants that no port can show. Each is kept as a patch that renames the
# module, applied to a copy of the RTL, and judged here outside CI: the divider's count cleared in
# the idle state by a k-induction proof against the RTL, and corr's two extra SRAM reads by a
# comparison at every output under random traffic. Each method first fails on a mutant that the
# ports do show.
MUTANTS := $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_SEEDS := 1 2 3 4
MUTANT_CYCLES := 400000
DETECTOR_MUTANTS := detector_count_idle
CORR_MUTANTS := corr_history_read corr_replica_read

# $1 mutant. Any verdict but PASS, a time-out included, fails.
define prove_detector
@rm -rf $(MUTANTS)/$1 && mkdir -p $(MUTANTS)/$1
@cp rtl/detector_interp.v checks/mutant_detector_miter.sv checks/mutant_detector.sby $(MUTANTS)/$1/
patch -s -d $(MUTANTS)/$1 -o detector_interp_mutant.v $(CURDIR)/rtl/detector_interp.v $(CURDIR)/$(MUTANT_CASES)/$1.patch
status=0; (cd $(MUTANTS)/$1 && sby -f mutant_detector.sby > sby.log 2>&1) || status=$$?; \
    echo "proof of $1: exit $$status" >> $(MUTANTS)/$1/sby.log
@grep -h "summary: \|DONE" $(MUTANTS)/$1/sby.log | sed 's/^SBY [0-9:]* //'
endef

define recipe_line


endef

# $1 mutant, $2 seed, $3 cycles
define compare_corr
@mkdir -p $(MUTANTS)/$1
patch -s -d $(MUTANTS)/$1 -o corr_mutant.v $(CURDIR)/rtl/corr.v $(CURDIR)/$(MUTANT_CASES)/$1.patch
$(call file_list,$(MUTANTS)/$1/compare.f,$(KIT_VERILOG) $(corr_VERILOG_FILES) $(MUTANTS)/$1/corr_mutant.v checks/mutant_corr_tb.sv)
status=0; $(call simulate,$(MUTANTS)/$1/compare.f,mutant_corr_tb,$2) +seed=$2 +cycles=$3 \
    > $(MUTANTS)/$1/seed$2.log 2>&1 || status=$$?; echo "comparison of $1, seed $2: exit $$status" >> $(MUTANTS)/$1/seed$2.log
@grep -h "FIGURE\|MISMATCH\|PASS\|ERROR\|exit" $(MUTANTS)/$1/seed$2.log | head -n 14
endef

.PHONY: mutant-proofs selftest-mutant-proofs $(addprefix mutant-proof-,$(DETECTOR_MUTANTS)) \
    $(addprefix mutant-compare-,$(CORR_MUTANTS))
mutant-proofs: selftest-mutant-proofs $(addprefix mutant-proof-,$(DETECTOR_MUTANTS)) $(addprefix mutant-compare-,$(CORR_MUTANTS))

$(addprefix mutant-proof-,$(DETECTOR_MUTANTS)): mutant-proof-%:
	$(call prove_detector,$*)
	@grep -q "DONE (PASS, rc=0)" $(MUTANTS)/$*/sby.log && grep -q "exit 0$$" $(MUTANTS)/$*/sby.log \
	    || { echo "FAIL mutant-proof $*: not proved"; exit 1; }
	@echo "PASS mutant-proof $*: proved by k-induction"

$(addprefix mutant-compare-,$(CORR_MUTANTS)): mutant-compare-%:
	$(check_simulator)
	$(foreach seed,$(MUTANT_SEEDS),$(call compare_corr,$*,$(seed),$(MUTANT_CYCLES))$(recipe_line))
	@for seed in $(MUTANT_SEEDS); do \
	    grep -qx "COMPARE PASS" $(MUTANTS)/$*/seed$$seed.log && grep -q "exit 0$$" $(MUTANTS)/$*/seed$$seed.log \
	        || { echo "FAIL mutant-compare $*: seed $$seed"; exit 1; }; \
	done
	@echo "PASS mutant-compare $*: equal outputs in every cycle of seeds $(MUTANT_SEEDS)"

# The count cleared to 1 divides one step short, and the history bank 2 never read leaves its lanes
# on a stale word. Both must fail, the proof with a counterexample and the comparison with mismatches.
selftest-mutant-proofs:
	$(check_simulator)
	$(call prove_detector,detector_count_one)
	@grep -q "DONE (FAIL, rc=2)" $(MUTANTS)/detector_count_one/sby.log \
	    || { echo "FAIL self-test mutant-proof: no counterexample for detector_count_one"; exit 1; }
	$(call compare_corr,corr_history_stale,1,100000)
	@grep -q "^MISMATCH" $(MUTANTS)/corr_history_stale/seed1.log && ! grep -q "exit 0$$" $(MUTANTS)/corr_history_stale/seed1.log \
	    || { echo "FAIL self-test mutant-compare: corr_history_stale was not told apart"; exit 1; }
	@echo "PASS self-test mutant-proofs: a counterexample for detector_count_one, mismatches for corr_history_stale"

# RELEASED LAYOUTS
# The final DEFs of releases 1.0, 1.1 and 2.0 are kept by digest. make signoff compares every
# rebuild with them, since a change in a shared flow script could otherwise move a released
# layout unseen. The record names the build that it was taken from.
RELEASE_DEFS := runs/release_defs.txt
RELEASED_LEVELS := corr gayal corr_eco1 gayal_eco1 corr8 gayal8
RELEASE_DEFS_SOURCE ?= $(shell git rev-parse HEAD)
released_def = $(BUILD)/$1/final/$(call design_of,$1).def

.PHONY: record-release-defs check-release-defs selftest-release-defs
record-release-defs:
	{ echo "# Generated by make record-release-defs from the build of $(RELEASE_DEFS_SOURCE); do not edit."; \
	  $(foreach level,$(RELEASED_LEVELS),echo "$(level) $$(sha256sum $(call released_def,$(level)) | cut -d' ' -f1) $(patsubst $(BUILD)/%,%,$(call released_def,$(level)))";) \
	} > $(RELEASE_DEFS)
	cat $(RELEASE_DEFS)

check-release-defs:
	@mkdir -p $(CHECKS)
	$(PYTHON) checks/def_digests.py $(RELEASE_DEFS) --build $(BUILD) | tee $(CHECKS)/release_defs.log

selftest-release-defs:
	$(call expect_failure,release-defs,$(CHECK_CASES)/def_digests_bad.expected) \
	    $(PYTHON) checks/def_digests.py $(CHECK_CASES)/def_digests_bad.txt --build $(CHECK_CASES)

# GROUPS
# CI holds the placed partition to its floorplan and scan targets and the RTL to known outputs
# after reset. The rest needs routed layouts and sign-off's parasitics, and runs with make signoff.
.PHONY: checks-ci checks-routed check-floorplan-final
checks-ci: check-floorplan-corr check-reset-x checks-selftest
checks-routed: check-reset-x check-hold-buffers check-clock check-flat-timing check-ir check-gds check-antenna \
    check-scan-flush check-floorplan-final

check-floorplan-final:
	$(MAKE) check-floorplan-corr check-floorplan-gayal CHECK_STAGE=final

# SELF-TESTS
# Each check runs once on a bad input and must fail there with every expected FAIL line.
SELFTESTS := floorplan outline reset-x hold clock flat ir gds antenna scan-flush handoff handoff-source release-defs

.PHONY: checks-selftest $(addprefix selftest-,$(SELFTESTS))
checks-selftest: $(addprefix selftest-,$(SELFTESTS))

selftest-floorplan:
	$(call expect_failure,floorplan,$(CHECK_CASES)/floorplan_bad.expected) \
	    $(PYTHON) checks/floorplan.py --level corr --def $(CHECK_CASES)/floorplan_bad.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(call sram_lef,RM_IHPSG13_1P_256x32_c2_bm_bist) \
	    --settings $(CHECK_CASES)/floorplan_bad.tcl --chain $(corr_CHAINS)

# The top's outline: a die and core other than the settings' and a start utilization of 20%.
selftest-outline:
	$(call expect_failure,outline,$(CHECK_CASES)/outline_bad.expected) \
	    $(PYTHON) checks/floorplan.py --level gayal --def $(CHECK_CASES)/outline_bad.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(call sram_lef,RM_IHPSG13_1P_256x32_c2_bm_bist) \
	    --settings $(CHECK_CASES)/outline_bad.tcl --netlist $(CHECK_CASES)/outline_bad.v:outline_bad

selftest-reset-x:
	$(check_simulator)
	$(call file_list,$(CHECKS)/reset_x_bad.f,$(CHECK_CASES)/reset_x_bad.v checks/reset_x_tb.sv)
	$(call expect_failure,reset-x,$(CHECK_CASES)/reset_x_bad.expected) \
	    $(call simulate,$(CHECKS)/reset_x_bad.f,reset_x_tb,1)

selftest-hold:
	$(call expect_failure,hold,$(CHECK_CASES)/hold_bad.expected) \
	    $(PYTHON) checks/hold_buffers.py --def corr=$(CHECK_CASES)/hold_bad.def --lef $(TECH_LEF) $(SC_LEF)

bad_timing_env = CHECK_LIBS="$(SC_LIB_$1)" CHECK_CORNER=$1 CHECK_TOP=clock_bad CHECK_SPEF="" \
    CHECK_NETLISTS=$(CHECK_CASES)/clock_bad.v CHECK_SDC=$(CHECK_CASES)/clock_bad.sdc

selftest-clock:
	$(call expect_failure,clock,$(CHECK_CASES)/clock_bad.expected) \
	    env $(call bad_timing_env,slow) CHECK_SRAM_SLEWS="$(SRAM_SLEWS_slow)" CHECK_INSERTION=3.5 CHECK_SKEW=0.6 \
	    CHECK_REPORT=$(CHECKS)/selftest_clock.rpt $(STA) checks/clock_targets.tcl

# The flat case also reads a SPEF that leaves the delay chain's nets out.
selftest-flat:
	$(call expect_failure,flat,$(CHECK_CASES)/flat_bad.expected) \
	    env $(call bad_timing_env,fast) CHECK_SPEF=clock_bad=$(CHECK_CASES)/clock_bad.spef CHECK_MODE=func \
	    CHECK_REPORT=$(CHECKS)/selftest_flat.rpt $(STA) checks/flat_timing.tcl

selftest-ir:
	$(call expect_failure,ir,$(CHECK_CASES)/ir_bad.expected) \
	    $(PYTHON) checks/ir_drop.py --lef $(TECH_LEF) --nets VDD \
	    --report gayal=$(CHECK_CASES)/ir_bad/top.json corr=$(CHECK_CASES)/ir_bad/corr.json \
	    --grid corr=$(CHECK_CASES)/ir_bad/grid.def:$(CHECK_CASES)/ir_bad

# A GDS is never kept in the repository, so the bad one is written for the test.
selftest-gds:
	$(check_klayout)
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) $(CHECK_CASES)/gds_bad.py $(KIT_LAYERS) $(CHECKS)/gds_bad.gds
	$(call expect_failure,gds,$(CHECK_CASES)/gds_bad.expected) \
	    $(KLAYOUT_PYTHON) checks/gds_finish.py --gds $(CHECKS)/gds_bad.gds --layers $(KIT_LAYERS)

# The bad GDS has one plate net without a diode and one whose diode only Metal3 joins, which the
# kit's deck passes. Its pending list holds one open row, one stale row and one of sign-off's.
selftest-antenna: $(ANTENNA_DECK)
	$(check_klayout)
	$(KLAYOUT_PYTHON) $(CHECK_CASES)/antenna_bad.py $(KIT_LAYERS) $(CHECKS)/antenna_bad.gds
	$(call antenna_run,$(CHECKS)/antenna_bad.gds,antenna_bad,$(CHECKS)/antenna_bad.lyrdb)
	$(call expect_failure,antenna,$(CHECK_CASES)/antenna_bad.expected) \
	    $(PYTHON) checks/antenna.py --report bad=$(CHECKS)/antenna_bad.lyrdb --pending $(CHECK_CASES)/antenna_bad.pending

selftest-scan-flush:
	$(check_simulator)
	$(call file_list,$(CHECKS)/scan_flush_bad.f,+define+SCAN_PARTITION $(KIT_VERILOG) \
	    $(CHECK_CASES)/scan_flush_bad.v checks/scan_flush_tb.sv)
	$(call expect_failure,scan-flush,$(CHECK_CASES)/scan_flush_bad.expected) \
	    $(call simulate,$(CHECKS)/scan_flush_bad.f,scan_flush_tb,1) +scan_flops=7

# The bad hand-off is collected at test time from the kept views and a GDS written for it, out of a
# clean repository of one commit. Its fast SPEF was never written, and one constraint file changes
# after the manifest.
HANDOFF_CASE := $(CHECK_CASES)/handoff_bad
HANDOFF_CASE_VIEWS := handoff_bad.v handoff_bad.lef handoff_bad_func.sdc handoff_bad_shift.sdc \
    handoff_bad_slow_rcmax.spef handoff_bad_typ_rcnom.spef handoff_bad_fast_rcmin.spef

# $1 hand-off folder, $2 the repository it is collected from, $3 the GDS written for it
define collect_handoff_case
@rm -rf $1 && mkdir -p $1
$(KLAYOUT_PYTHON) $(CHECK_CASES)/handoff_bad.py $3
$(PYTHON) flow/lib/handoff.py $1 --release test --source $2 --build $(CHECKS) \
    --signoff handoff_bad=$(HANDOFF_CASE)/report.json handoff_bad/handoff_bad.gds=$3 \
    $(foreach view,$(HANDOFF_CASE_VIEWS),handoff_bad/$(view)=$(HANDOFF_CASE)/$(view)) \
    $(foreach corner,$(TIMING_CORNERS),handoff_bad/handoff_bad_$(corner).lib=$(HANDOFF_CASE)/handoff_bad.lib) \
    > $1.log
endef

# $1 hand-off folder, $2 the repository its manifest names
handoff_case_check = $(call handoff_check,$1,handoff_bad=$(HANDOFF_CASE)/handoff_bad.def,\
    handoff_bad=$(HANDOFF_CASE)/report.json) --source $2

selftest-handoff:
	$(check_klayout)
	sh $(CHECK_CASES)/handoff_source.sh $(CHECKS)/handoff_bad_source
	$(call collect_handoff_case,$(CHECKS)/handoff_bad,$(CHECKS)/handoff_bad_source,$(CHECKS)/handoff_bad.gds)
	@echo "# changed after the manifest" >> $(CHECKS)/handoff_bad/handoff_bad/handoff_bad_func.sdc
	$(call expect_failure,handoff,$(CHECK_CASES)/handoff_bad.expected) \
	    $(call handoff_case_check,$(CHECKS)/handoff_bad,$(CHECKS)/handoff_bad_source)

# The source case is collected from a work tree that differs from its commit in one file, which the
# manifest lists. That file then changes again and an untracked file appears. The manifest is then
# given the short commit name with -dirty, which names no source at all.
selftest-handoff-source:
	$(check_klayout)
	sh $(CHECK_CASES)/handoff_source.sh $(CHECKS)/handoff_source
	@echo second > $(CHECKS)/handoff_source/notes.txt
	$(call collect_handoff_case,$(CHECKS)/handoff_source_out,$(CHECKS)/handoff_source,$(CHECKS)/handoff_source.gds)
	@grep -q 'notes.txt (modified' $(CHECKS)/handoff_source_out.log \
	    || { echo "FAIL self-test handoff-source: the manifest does not list notes.txt"; exit 1; }
	@echo third > $(CHECKS)/handoff_source/notes.txt
	@echo extra > $(CHECKS)/handoff_source/extra.txt
	$(call expect_failure,handoff-source,$(CHECK_CASES)/handoff_source.expected) \
	    $(call handoff_case_check,$(CHECKS)/handoff_source_out,$(CHECKS)/handoff_source)
	sed -i -E 's/"commit": "([0-9a-f]{12})[0-9a-f]{28}"/"commit": "\1-dirty"/' $(CHECKS)/handoff_source_out/manifest.json
	$(call expect_failure,handoff-source-name,$(CHECK_CASES)/handoff_source_name.expected) \
	    $(call handoff_case_check,$(CHECKS)/handoff_source_out,$(CHECKS)/handoff_source)
