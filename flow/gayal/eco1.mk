# ECO 1: STATISTICS CLEAR
# Release 1.1 is release 1.0's routed top with the change in eco/ made as a functional ECO. The
# patches apply to a copy of the sources under the build folder, so that rtl/ and tb/ keep
# building release 1.0.
ECO1 := $(BUILD)/gayal_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := $(wildcard rtl/*.v) $(shell find tb -type f | sort)

$(ECO1_SRC)/inputs.sha256: $(ECO1_PATCHES) $(ECO1_SOURCES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),)

$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.sha256
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $@
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	@touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched
