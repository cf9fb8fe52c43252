# TOP-LEVEL RUNS OUTSIDE SIGN-OFF
# Sign-off holds the top bench to 40 s, so these scenarios run here in the simulator instead.
EXTRA_RUNS := timesync wrap attitude_wait fullscale

.PHONY: bench-extra $(addprefix bench-extra-,$(EXTRA_RUNS))
bench-extra: $(addprefix bench-extra-,$(EXTRA_RUNS))

$(addprefix bench-extra-,$(EXTRA_RUNS)): bench-extra-%:
	@mkdir -p $(BUILD)/bench
	$(call simulate,tb/gayal_tb.f,gayal_tb,1) +test=$* +period_ns=7.142 > $(BUILD)/bench/$*.log 2>&1
	@tail -n 1 $(BUILD)/bench/$*.log | grep -qx "BENCH PASS" || { tail -n 20 $(BUILD)/bench/$*.log; echo "run $* did not end with BENCH PASS"; exit 1; }
	@echo "run $*: BENCH PASS"
