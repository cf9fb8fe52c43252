# ECO 1 BENCHES
# The statistics clear's unit bench and its two top-level runs, on the patched copy of the sources
# that eco1-src writes. The runs take their plusargs from the ECO's design file, as sign-off does.
ECO1_BENCH_OUT := $(BUILD)/eco1_bench
ECO1_UNIT_SEEDS := 1 2 3
ECO1_RUNS := clear_counts clear_resets
ECO1_EXPECTED := tests/cases/eco1

# Netlists of the six-lane chip's top and corr, and of release 1.0's.
NETLIST ?= $(BUILD)/gayal_eco1/final/gayal.v
CORR_NETLIST ?= $(BUILD)/corr_eco1/final/corr.v
RELEASE1_NETLIST ?= $(BUILD)/gayal/final/gayal.v
RELEASE1_CORR_NETLIST ?= $(BUILD)/corr/final/corr.v

eco1_run_args = $$($(PYTHON) -c "import json; print(next(a for a in json.load(open('designs/gayal_eco1.json'))['bench']['plusargs'] if a.split()[0] == '+test=$1'))") +period_ns=7.142
eco1_bench_files = $(addprefix $(ECO1_SRC)/tb/,gayal_tb_pkg.sv adc_model.sv host_driver.sv tx_monitor.sv gayal_tb.sv)
eco1_need = @for file in $1; do test -s $$file || { echo "FAIL eco1: $$file is missing"; exit 1; }; done

# $1 log; the run passes only when the last line that the bench printed is BENCH PASS. The
# simulator's own closing warnings ("NAME: warning: ...") come after it and are left out.
define eco1_judge
@grep -v '^[a-z]*: warning: ' $1 | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "^BENCH FAIL\|^FAIL\|^ERROR" $1 || { grep "^FAIL\|^ERROR" $1 | head -n 20; echo "$(notdir $1) did not end with BENCH PASS"; exit 1; }
@echo "$(notdir $(basename $1)): BENCH PASS"
endef

# UNIT BENCH
# regs and host_tx, cycle by cycle against the bench's model, then random traffic from each seed.
.PHONY: eco1-unit $(addprefix eco1-unit-,$(ECO1_UNIT_SEEDS))
eco1-unit: $(addprefix eco1-unit-,$(ECO1_UNIT_SEEDS))

$(addprefix eco1-unit-,$(ECO1_UNIT_SEEDS)): eco1-unit-%: $(ECO1_SRC)/patched
	$(check_simulator)
	@mkdir -p $(ECO1_BENCH_OUT)
	cd $(ECO1_SRC) && $(call simulate,tb/unit/stats_clear_tb.f,stats_clear_tb,$*) +seed=$* \
	    > $(abspath $(ECO1_BENCH_OUT))/unit_seed$*.log 2>&1 || true
	$(call eco1_judge,$(ECO1_BENCH_OUT)/unit_seed$*.log)

# TOP-LEVEL RUNS ON THE PATCHED RTL
$(ECO1_BENCH_OUT)/rtl.f: $(ECO1_SRC)/patched
	@mkdir -p $(dir $@)
	sed -e 's#^rtl/#$(ECO1_SRC)/rtl/#' -e 's#^tb/#$(ECO1_SRC)/tb/#' $(ECO1_SRC)/tb/gayal_tb.f > $@

.PHONY: eco1-bench $(addprefix eco1-bench-,$(ECO1_RUNS))
eco1-bench: $(addprefix eco1-bench-,$(ECO1_RUNS))

$(addprefix eco1-bench-,$(ECO1_RUNS)): eco1-bench-%: $(ECO1_BENCH_OUT)/rtl.f
	$(check_simulator)
	$(call simulate,$<,gayal_tb,1) $(call eco1_run_args,$*) > $(ECO1_BENCH_OUT)/rtl_$*.log 2>&1 || true
	$(call eco1_judge,$(ECO1_BENCH_OUT)/rtl_$*.log)

# TOP-LEVEL RUNS ON A ROUTED NETLIST
# The netlist holds scan flops and the bond pads; the bench ties scan_en and test_mode low.
# $1 list, $2 top netlist, $3 corr's netlist; the list is rewritten only when it changes
define eco1_netlist_list
$(call file_list,$1.new,$(KIT_VERILOG) checks/bondpad_70x70.v $3 $2 $(eco1_bench_files))
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

$(ECO1_BENCH_OUT)/netlist_eco1.f: $(ECO1_SRC)/patched FORCE
	$(call eco1_netlist_list,$@,$(NETLIST),$(CORR_NETLIST))

$(ECO1_BENCH_OUT)/netlist_release1.f: $(ECO1_SRC)/patched FORCE
	$(call eco1_netlist_list,$@,$(RELEASE1_NETLIST),$(RELEASE1_CORR_NETLIST))

.PHONY: eco1-netlist-bench $(addprefix eco1-netlist-bench-,$(ECO1_RUNS))
eco1-netlist-bench: $(addprefix eco1-netlist-bench-,$(ECO1_RUNS))

$(addprefix eco1-netlist-bench-,$(ECO1_RUNS)): eco1-netlist-bench-%: $(ECO1_BENCH_OUT)/netlist_eco1.f
	$(check_simulator)
	$(call eco1_need,$(NETLIST) $(CORR_NETLIST))
	$(call simulate_netlist,$<,gayal_tb,1) $(call eco1_run_args,$*) > $(ECO1_BENCH_OUT)/netlist_$*.log 2>&1 || true
	$(call eco1_judge,$(ECO1_BENCH_OUT)/netlist_$*.log)

# RELEASE 1.0 MUST FAIL
# The unit bench on release 1.0's RTL and the runs on its routed netlist must each fail with the
# FAIL lines of its file in tests/cases/eco1. clear_counts stops after its first clear, 164,000
# cycles in, because the whole run takes a quarter of an hour on gates.
ECO1_STOP_clear_counts := +watchdog=200000
ECO1_RELEASE1_CHECKS := unit $(ECO1_RUNS)

.PHONY: eco1-release1-fails $(addprefix eco1-release1-,$(ECO1_RELEASE1_CHECKS))
eco1-release1-fails: $(addprefix eco1-release1-,$(ECO1_RELEASE1_CHECKS))
	@for check in $(ECO1_RELEASE1_CHECKS); do echo "failures of $$check on release 1.0:"; \
	    grep "^FAIL" $(CHECKS)/selftest_eco1-$$check.log | cut -c 1-200; done

eco1-release1-unit: $(ECO1_SRC)/patched
	$(check_simulator)
	$(call file_list,$(ECO1_BENCH_OUT)/release1_unit.f,+incdir+$(ECO1_SRC)/tb rtl/regs.v rtl/regs_counter.v \
	    rtl/regs_sweep_monitor.v rtl/host_tx.v $(ECO1_SRC)/tb/unit/stats_clear_tb.sv)
	$(call expect_failure,eco1-unit,$(ECO1_EXPECTED)/release1_unit.expected) \
	    $(call simulate,$(ECO1_BENCH_OUT)/release1_unit.f,stats_clear_tb,1) +seed=1

$(addprefix eco1-release1-,$(ECO1_RUNS)): eco1-release1-%: $(ECO1_BENCH_OUT)/netlist_release1.f
	$(check_simulator)
	$(call eco1_need,$(RELEASE1_NETLIST) $(RELEASE1_CORR_NETLIST))
	$(call expect_failure,eco1-$*,$(ECO1_EXPECTED)/release1_$*.expected) \
	    $(call simulate_netlist,$<,gayal_tb,1) $(call eco1_run_args,$*) $(ECO1_STOP_$*)
