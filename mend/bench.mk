# MEND BENCHES
# The mends' new runs on the six- and eight-lane sources, and on copies of the same sources
# without mend_rtl.patch, where each run must fail with the error lines of its file in
# tests/cases/mend. Sign-off takes at most twelve runs a level, so it plays the three top-level
# runs in one, mends; here they run one at a time too, all with that run's rx_clk phase.
MEND_BENCH_OUT := $(BUILD)/mend_bench
MEND_RUNS := queue_turns fix_inputs replica_reset mends
MEND_EXPECTED := tests/cases/mend
MEND_BEFORE := $(BUILD)/mend_before
MEND_TREES := six eight

mend_src_six := $(ECO1_SRC)
mend_src_eight := $(LANES8_SRC)
mend_before_six := $(MEND_BEFORE)/six
mend_before_eight := $(MEND_BEFORE)/eight

$(eval $(call patched_sources,$(mend_before_six),$(ECO1_PATCHES) $(filter-out %_rtl.patch,$(MEND_PATCHES))))
$(eval $(call patched_sources,$(mend_before_eight),$(ECO1_PATCHES) $(filter-out %_rtl.patch,$(MEND_PATCHES)) $(sort $(wildcard lanes8/*.patch))))

MEND_PHASE := 3.0
mend_run_args = +test=$1 +rx_phase_ns=$(MEND_PHASE) +period_ns=7.142

# $1 file list of tb/, $2 the copy of the sources, $3 the new list
define mend_list
@mkdir -p $(dir $3)
sed -e 's#^rtl/#$2/rtl/#' -e 's#^tb/#$2/tb/#' -e 's#^+incdir+tb#+incdir+$2/tb#' $1 > $3
endef

# $1 log; the run passes only when the last line that the bench printed is BENCH PASS. The
# simulator's own closing warnings ("NAME: warning: ...") come after it and are left out.
define mend_judge
@grep -v '^[a-z]*: warning: ' $1 | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "^BENCH FAIL\|^ERROR" $1 || { grep "^ERROR" $1 | head -n 20; echo "$(notdir $1) did not end with BENCH PASS"; exit 1; }
@echo "$(notdir $(basename $1)): BENCH PASS"
endef

# $1 tree: file lists, runs on the mended copy, and runs on the copy without the RTL mends
define mend_tree_rules
$(MEND_BENCH_OUT)/mended_$1_gayal.f: $(mend_src_$1)/patched
	$$(call mend_list,tb/gayal_tb.f,$(mend_src_$1),$$@)

$(MEND_BENCH_OUT)/mended_$1_corr.f: $(mend_src_$1)/patched
	$$(call mend_list,tb/corr_tb.f,$(mend_src_$1),$$@)

$(MEND_BENCH_OUT)/before_$1_gayal.f: $(mend_before_$1)/patched
	$$(call mend_list,tb/gayal_tb.f,$(mend_before_$1),$$@)

$(MEND_BENCH_OUT)/before_$1_corr.f: $(mend_before_$1)/patched
	$$(call mend_list,tb/corr_tb.f,$(mend_before_$1),$$@)

$(addprefix mend-bench-$1-,$(MEND_RUNS)): mend-bench-$1-%: $(MEND_BENCH_OUT)/mended_$1_gayal.f
	$$(check_simulator)
	$$(call simulate,$$<,gayal_tb,1) $$(call mend_run_args,$$*) > $(MEND_BENCH_OUT)/mended_$1_$$*.log 2>&1 || true
	$$(call mend_judge,$(MEND_BENCH_OUT)/mended_$1_$$*.log)

mend-bench-$1-corr_replica_reset: $(MEND_BENCH_OUT)/mended_$1_corr.f
	$$(check_simulator)
	$$(call simulate,$$<,corr_tb,1) +test=replica_reset +period_ns=7.142 > $(MEND_BENCH_OUT)/mended_$1_corr_replica_reset.log 2>&1 || true
	$$(call mend_judge,$(MEND_BENCH_OUT)/mended_$1_corr_replica_reset.log)

$(addprefix mend-before-$1-,$(MEND_RUNS)): mend-before-$1-%: $(MEND_BENCH_OUT)/before_$1_gayal.f
	$$(check_simulator)
	$$(call expect_failure,mend-$1-$$*,$(MEND_EXPECTED)/$$*.expected) \
	    $$(call simulate,$$<,gayal_tb,1) $$(call mend_run_args,$$*)

mend-before-$1-corr_replica_reset: $(MEND_BENCH_OUT)/before_$1_corr.f
	$$(check_simulator)
	$$(call expect_failure,mend-$1-corr_replica_reset,$(MEND_EXPECTED)/corr_replica_reset.expected) \
	    $$(call simulate,$$<,corr_tb,1) +test=replica_reset +period_ns=7.142
endef

MEND_CHECKS := $(foreach tree,$(MEND_TREES),$(addprefix $(tree)-,$(MEND_RUNS) corr_replica_reset))

.PHONY: mend-bench mend-before-fails $(addprefix mend-bench-,$(MEND_CHECKS)) $(addprefix mend-before-,$(MEND_CHECKS))
mend-bench: $(addprefix mend-bench-,$(MEND_CHECKS))

mend-before-fails: $(addprefix mend-before-,$(MEND_CHECKS))
	@for check in $(MEND_CHECKS); do echo "errors of $$check without the mends:"; \
	    grep "^ERROR: [a-z]" $(CHECKS)/selftest_mend-$$check.log | cut -c 1-160; done

$(foreach tree,$(MEND_TREES),$(eval $(call mend_tree_rules,$(tree))))
