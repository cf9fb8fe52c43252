# EIGHT-LANE BENCHES
# The detector's unit bench and the top-level runs that sign-off leaves out, on the eight-lane copy
# of the sources that lanes8-src writes. The benches of the copy read tests/cases/lanes8.
LANES8_BENCH_OUT := $(BUILD)/lanes8_bench
LANES8_DETECTOR_RUNS := det det_confirm0
LANES8_EXTRA_RUNS := timesync wrap attitude_wait fullscale

# $1 log; the run passes only when the last line that the bench printed is BENCH PASS. The
# simulator's own closing warnings ("NAME: warning: ...") come after it and are left out.
define lanes8_judge
@grep -v '^[a-z]*: warning: ' $1 | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "^BENCH FAIL\|^ERROR" $1 || { grep "^ERROR" $1 | head -n 20; echo "$(notdir $1) did not end with BENCH PASS"; exit 1; }
@echo "$(notdir $(basename $1)): BENCH PASS"
endef

# $1 file list of tb/, $2 where its rtl/ files come from, $3 the new list
define lanes8_list
@mkdir -p $(dir $3)
sed -e 's#^rtl/#$2/rtl/#' -e 's#^tb/#$(LANES8_SRC)/tb/#' -e 's#^+incdir+tb#+incdir+$(LANES8_SRC)/tb#' $1 > $3
endef

# DETECTOR UNIT BENCH
# A peak in lane 6, and the tie of lanes 2 and 6 at full scale, which lane 2 wins.
$(LANES8_BENCH_OUT)/detector.f: $(LANES8_SRC)/patched
	$(call lanes8_list,$(LANES8_SRC)/tb/unit/detector_tb.f,$(LANES8_SRC),$@)

.PHONY: lanes8-unit $(addprefix lanes8-unit-,$(LANES8_DETECTOR_RUNS))
lanes8-unit: $(addprefix lanes8-unit-,$(LANES8_DETECTOR_RUNS))

$(addprefix lanes8-unit-,$(LANES8_DETECTOR_RUNS)): lanes8-unit-%: $(LANES8_BENCH_OUT)/detector.f
	$(check_simulator)
	$(call simulate,$<,detector_tb,1) +test=$* +period_ns=7.142 > $(LANES8_BENCH_OUT)/unit_$*.log 2>&1 || true
	$(call lanes8_judge,$(LANES8_BENCH_OUT)/unit_$*.log)

# TOP-LEVEL RUNS OUTSIDE SIGN-OFF
$(LANES8_BENCH_OUT)/gayal.f: $(LANES8_SRC)/patched
	$(call lanes8_list,$(LANES8_SRC)/tb/gayal_tb.f,$(LANES8_SRC),$@)

.PHONY: lanes8-bench-extra $(addprefix lanes8-bench-extra-,$(LANES8_EXTRA_RUNS))
lanes8-bench-extra: $(addprefix lanes8-bench-extra-,$(LANES8_EXTRA_RUNS))

$(addprefix lanes8-bench-extra-,$(LANES8_EXTRA_RUNS)): lanes8-bench-extra-%: $(LANES8_BENCH_OUT)/gayal.f
	$(check_simulator)
	$(call simulate,$<,gayal_tb,1) +test=$* +period_ns=7.142 > $(LANES8_BENCH_OUT)/extra_$*.log 2>&1 || true
	$(call lanes8_judge,$(LANES8_BENCH_OUT)/extra_$*.log)

# SIX LANES MUST FAIL
# The eight-lane benches on six-lane RTL must fail, each with every line of its file in
# tests/cases/lanes8/release11: corr_tb on release 1.0's corr, and gayal_tb on the six-lane chip.
LANES8_EXPECTED := tests/cases/lanes8/release11
LANES8_RELEASE11_CHECKS := corr_model gayal_stamp

$(LANES8_BENCH_OUT)/release11_corr.f: $(LANES8_SRC)/patched
	$(call lanes8_list,tb/corr_tb.f,.,$@)

$(LANES8_BENCH_OUT)/release11_gayal.f: $(LANES8_SRC)/patched $(ECO1_SRC)/patched
	$(call lanes8_list,tb/gayal_tb.f,$(ECO1_SRC),$@)

# $1 check, $2 log; the run must not pass, and must print each expected line
define lanes8_expect_failure
@test -s $(LANES8_EXPECTED)/$1.expected || { echo "FAIL self-test lanes8-$1: $(LANES8_EXPECTED)/$1.expected is missing"; exit 1; }
@! grep -v '^[a-z]*: warning: ' $2 | tail -n 1 | grep -qx "BENCH PASS" || { echo "FAIL self-test lanes8-$1: the bench passed six-lane RTL"; exit 1; }
@while read -r line; do grep -qF -- "$$line" $2 || { echo "FAIL self-test lanes8-$1: no line '$$line' in $2"; exit 1; }; done < <(grep -v '^#' $(LANES8_EXPECTED)/$1.expected)
@echo "PASS self-test lanes8-$1: $$(grep -c '^ERROR' $2) errors, $$(grep -vc '^#' $(LANES8_EXPECTED)/$1.expected) expected lines"
endef

.PHONY: lanes8-release11-fails $(addprefix lanes8-release11-,$(LANES8_RELEASE11_CHECKS))
lanes8-release11-fails: $(addprefix lanes8-release11-,$(LANES8_RELEASE11_CHECKS))

lanes8-release11-corr_model: $(LANES8_BENCH_OUT)/release11_corr.f
	$(check_simulator)
	$(call simulate,$<,corr_tb,1) +test=model +period_ns=7.142 > $(LANES8_BENCH_OUT)/release11_corr_model.log 2>&1 || true
	$(call lanes8_expect_failure,corr_model,$(LANES8_BENCH_OUT)/release11_corr_model.log)

lanes8-release11-gayal_stamp: $(LANES8_BENCH_OUT)/release11_gayal.f
	$(check_simulator)
	$(call simulate,$<,gayal_tb,1) +test=stamp +period_ns=7.142 > $(LANES8_BENCH_OUT)/release11_gayal_stamp.log 2>&1 || true
	$(call lanes8_expect_failure,gayal_stamp,$(LANES8_BENCH_OUT)/release11_gayal_stamp.log)

# MUTANT SURVIVORS OF CORR8
# Sign-off's draw leaves corr8 the two survivors that it left corr: history bank 2 and replica bank
# 1 read in every sweep cycle, which only add SRAM reads. The comparison of checks/mutant_corr_tb.sv
# runs them beside the eight-lane corr, after a stale history bank that it must tell apart.
LANES8_MUTANTS := $(BUILD)/lanes8_mutants
LANES8_MUTANT_CASES := tests/cases/lanes8/mutants
LANES8_CORR_MUTANTS := corr_history_read corr_replica_read

# At eight lanes seed 2 draws no reset in its 400,000 cycles, which the comparison requires, so
# seed 5 takes its place.
LANES8_MUTANT_SEEDS := 1 3 4 5

# $1 mutant, $2 seed, $3 cycles
define lanes8_compare_corr
@mkdir -p $(LANES8_MUTANTS)/$1
patch -s -d $(LANES8_MUTANTS)/$1 -o corr_mutant.v $(CURDIR)/$(LANES8_SRC)/rtl/corr.v $(CURDIR)/$(LANES8_MUTANT_CASES)/$1.patch
$(call file_list,$(LANES8_MUTANTS)/$1/compare.f,$(KIT_VERILOG) $(corr8_VERILOG_FILES) $(LANES8_MUTANTS)/$1/corr_mutant.v checks/mutant_corr_tb.sv)
status=0; $(call simulate,$(LANES8_MUTANTS)/$1/compare.f,mutant_corr_tb,$2) +seed=$2 +cycles=$3 \
    > $(LANES8_MUTANTS)/$1/seed$2.log 2>&1 || status=$$?; echo "comparison of $1, seed $2: exit $$status" >> $(LANES8_MUTANTS)/$1/seed$2.log
@grep -h "FIGURE\|MISMATCH\|PASS\|ERROR\|exit" $(LANES8_MUTANTS)/$1/seed$2.log | head -n 14
endef

.PHONY: lanes8-mutant-compare lanes8-selftest-mutant-compare $(addprefix lanes8-mutant-compare-,$(LANES8_CORR_MUTANTS))
lanes8-mutant-compare: lanes8-selftest-mutant-compare $(addprefix lanes8-mutant-compare-,$(LANES8_CORR_MUTANTS))

$(addprefix lanes8-mutant-compare-,$(LANES8_CORR_MUTANTS)): lanes8-mutant-compare-%: $(LANES8_SRC)/patched
	$(check_simulator)
	$(foreach seed,$(LANES8_MUTANT_SEEDS),$(call lanes8_compare_corr,$*,$(seed),$(MUTANT_CYCLES))$(recipe_line))
	@for seed in $(LANES8_MUTANT_SEEDS); do \
	    grep -qx "COMPARE PASS" $(LANES8_MUTANTS)/$*/seed$$seed.log && grep -q "exit 0$$" $(LANES8_MUTANTS)/$*/seed$$seed.log \
	        || { echo "FAIL lanes8-mutant-compare $*: seed $$seed"; exit 1; }; \
	done
	@echo "PASS lanes8-mutant-compare $*: equal outputs in every cycle of seeds $(LANES8_MUTANT_SEEDS)"

lanes8-selftest-mutant-compare: $(LANES8_SRC)/patched
	$(check_simulator)
	$(call lanes8_compare_corr,corr_history_stale,1,100000)
	@grep -q "^MISMATCH" $(LANES8_MUTANTS)/corr_history_stale/seed1.log && ! grep -q "exit 0$$" $(LANES8_MUTANTS)/corr_history_stale/seed1.log \
	    || { echo "FAIL self-test lanes8-mutant-compare: corr_history_stale was not told apart"; exit 1; }
	@echo "PASS self-test lanes8-mutant-compare: mismatches for corr_history_stale"
