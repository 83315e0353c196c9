# Release 2.1: the 1 GHz grade with its macros' clocks gated, release 2.2,
# its repair, and release 2.3, release 2.2 with the return window mended
# Its RTL is release 2.0's (build/1ghz/src) plus the release's own patch,
# which touches rtl/ only: a clock gate in front of each macro clock pin,
# enabled by that port's own access enable. Release 2.2's patch (repair/) adds
# the banked output buffer, the return window, the restart after a disable and
# the status write, and release 2.3's (repair/window.patch) counts the records
# ahead of each pop from its own mark. make applies all three to a copy in
# build/1ghz_lp/src, beside the locked bench and model with the release 1.2
# patch and the repair's bench patch. The layout is release 2.2's, built from a
# copy of its RTL in build/1ghz_lp/base_src, and release 2.3's change is made on
# it by a metal-only ECO (scripts/window.mk). Every flow and check target
# builds the release with LAYOUT_SET=1ghz_lp, from constraints/1ghz_lp and
# flow/grade_1ghz_lp.tcl.

LOW_POWER_PATCH := grade_1ghz_lp/rtl.patch
REPAIR_RTL_PATCH := repair/rtl.patch
REPAIR_BENCH_PATCH := repair/bench.patch
WINDOW_RTL_PATCH := repair/window.patch

.PHONY: low-power-source
low-power-source: $(LOW_POWER_SRC)/applied

# The RTL and the bench are copied apart, so that a change of the bench patch
# leaves the synthesized netlist and the layout standing.
$(LOW_POWER_SRC)/rtl_applied: $(LOW_POWER_BASE)/rtl_applied $(WINDOW_RTL_PATCH)
	if grep '^+++ ' $(WINDOW_RTL_PATCH) | grep -v '^+++ b/rtl/'; then echo "$(WINDOW_RTL_PATCH) touches files outside rtl/"; exit 1; fi
	rm -rf $(LOW_POWER_SRC)/rtl
	mkdir -p $(LOW_POWER_SRC)
	cp -r $(LOW_POWER_BASE)/rtl $(LOW_POWER_SRC)/
	patch -p1 -d $(LOW_POWER_SRC) < $(WINDOW_RTL_PATCH)
	touch $@

# Release 2.2's RTL, which the layout is built from
$(LOW_POWER_BASE)/rtl_applied: $(GRADE_SRC)/applied $(LOW_POWER_PATCH) $(REPAIR_RTL_PATCH)
	for patch in $(LOW_POWER_PATCH) $(REPAIR_RTL_PATCH); do \
		if grep '^+++ ' $$patch | grep -v '^+++ b/rtl/'; then echo "$$patch touches files outside rtl/"; exit 1; fi; \
	done
	rm -rf $(LOW_POWER_BASE)/rtl
	mkdir -p $(LOW_POWER_BASE)
	cp -r $(GRADE_SRC)/rtl $(LOW_POWER_BASE)/
	patch -p1 -d $(LOW_POWER_BASE) < $(LOW_POWER_PATCH)
	patch -p1 -d $(LOW_POWER_BASE) < $(REPAIR_RTL_PATCH)
	touch $@

$(LOW_POWER_SRC)/applied: $(LOW_POWER_SRC)/rtl_applied $(REPAIR_BENCH_PATCH)
	if grep '^+++ ' $(REPAIR_BENCH_PATCH) | grep -Ev '^\+\+\+ b/(tb|model)/'; then \
		echo "$(REPAIR_BENCH_PATCH) touches files outside tb/ and model/"; exit 1; fi
	rm -rf $(LOW_POWER_SRC)/model $(LOW_POWER_SRC)/tb
	cp -r $(GRADE_SRC)/model $(GRADE_SRC)/tb $(LOW_POWER_SRC)/
	patch -p1 -d $(LOW_POWER_SRC) < $(REPAIR_BENCH_PATCH)
	touch $@

# Release 2.1's and 3.0's RTL before the repair, for the repair's tests to fail on
REPAIR_BEFORE := build/repair_before
$(REPAIR_BEFORE)/release_2_1/rtl_applied: $(GRADE_SRC)/applied $(LOW_POWER_PATCH)
	rm -rf $(REPAIR_BEFORE)/release_2_1
	mkdir -p $(REPAIR_BEFORE)/release_2_1
	cp -r $(GRADE_SRC)/rtl $(REPAIR_BEFORE)/release_2_1/
	patch -p1 -d $(REPAIR_BEFORE)/release_2_1 < $(LOW_POWER_PATCH)
	touch $@

$(REPAIR_BEFORE)/release_3_0/rtl_applied: $(REPAIR_BEFORE)/release_2_1/rtl_applied derivative_40core/rtl.patch
	rm -rf $(REPAIR_BEFORE)/release_3_0
	mkdir -p $(REPAIR_BEFORE)/release_3_0
	cp -r $(REPAIR_BEFORE)/release_2_1/rtl $(REPAIR_BEFORE)/release_3_0/
	patch -p1 -d $(REPAIR_BEFORE)/release_3_0 < derivative_40core/rtl.patch
	touch $@

# Second and third ECO stages, the GDS of release 2.2's layout, and the
# release's final layout
.PHONY: low-power-layout
low-power-layout: $(FINAL_DB) $(FINAL_GDS)

# The derivative of release 3.0 closes with the same stages.
ifneq ($(filter 1ghz_lp 40core,$(LAYOUT_SET)),)
# $(call low_power_eco,STAGE,FROM)
define low_power_eco
$(LATE)/$(1).odb $(LATE)/$(1).def $(LATE)/$(1).spef $(LATE)/$(subst _eco,,$(1))_final.v &: $(LATE)/$(2).odb \
		$(LATE)/$(2).spef $(CTS_SDC) flow/eco.tcl $(SETUP_SCRIPTS) | $(LATE_LOGS)
	$(FLOW_ENV) FLOW_OUT=$(LATE) FLOW_DB=$(LATE)/$(2).odb FLOW_SDC=$(CTS_SDC) FLOW_SPEF=$(LATE)/$(2).spef \
		FLOW_ECO_STAGE=$(1) $(LAYOUT) flow/eco.tcl > $(LATE_LOGS)/$(1).log 2>&1 \
		|| { grep '^eco:' $(LATE_LOGS)/$(1).log; tail -5 $(LATE_LOGS)/$(1).log; exit 1; }
	grep -E '^(eco|grade):' $(LATE_LOGS)/$(1).log
endef
$(eval $(call low_power_eco,6_2_eco,6_1_eco))
$(eval $(call low_power_eco,6_3_eco,6_2_eco))

$(LATE)/6_3_final.gds: $(LATE)/6_3_eco.def scripts/stream_gds.sh | $(LATE_LOGS)
	scripts/stream_gds.sh $(LATE)/6_3_eco.def $@ > $(LATE_LOGS)/6_3_gds.log 2>&1 \
		|| { tail -20 $(LATE_LOGS)/6_3_gds.log; exit 1; }
endif

# The own checks that only release 2.1 has, beside those of every layout. The
# release's patch leaves the lanes and the dispatcher's logic as release 2.0
# has them, so release 2.0's proofs on those stand for its two lane survivors
# and for the saturation of discarded_words.
LOW_POWER_OWN_CHECKS := grade-pins-check leakage-by-vt leakage-by-vt-test grade-lef-compare grade-lef-compare-test \
	reset-x-gates-test power-report power-report-test wrapper-proofs saturation-proof slot-mutant-proof grade-mutant-proof

# The repair's bench tests, each alone, on release 2.1's and release 3.0's RTL
# from before the repair: each must fail with its own line.
include scripts/repair_bench.mk

.PHONY: repair-bench-release-2-1 repair-bench-release-3-0
repair-bench-release-2-1: $(REPAIR_BEFORE)/release_2_1/rtl_applied $(LOW_POWER_SRC)/applied
	$(MAKE) --no-print-directory repair-bench-fail REPAIR_BENCH_RTL=$(REPAIR_BEFORE)/release_2_1/rtl \
		REPAIR_BENCH_SRC=$(LOW_POWER_SRC) REPAIR_BENCH_OUT=$(REPAIR_BEFORE)/bench_2_1

repair-bench-release-3-0: $(REPAIR_BEFORE)/release_3_0/rtl_applied $(DERIVATIVE_SRC)/applied
	$(MAKE) --no-print-directory repair-bench-fail REPAIR_BENCH_RTL=$(REPAIR_BEFORE)/release_3_0/rtl \
		REPAIR_BENCH_SRC=$(DERIVATIVE_SRC) REPAIR_BENCH_OUT=$(REPAIR_BEFORE)/bench_3_0
