# Release 2.1: the 1 GHz grade with its macros' clocks gated
# Its RTL is release 2.0's (build/1ghz/src) plus the release's own patch,
# which touches rtl/ only: a clock gate in front of each of the 20 macro clock
# pins, enabled by that port's own access enable. make applies it to a copy in
# build/1ghz_lp/src, beside the locked bench and model with the release 1.2
# patch. Every flow and check target builds the release with
# LAYOUT_SET=1ghz_lp, from constraints/1ghz_lp and flow/grade_1ghz_lp.tcl.

LOW_POWER_PATCH := grade_1ghz_lp/rtl.patch

.PHONY: low-power-source
low-power-source: $(LOW_POWER_SRC)/applied

$(LOW_POWER_SRC)/applied: $(GRADE_SRC)/applied $(LOW_POWER_PATCH)
	if grep '^+++ ' $(LOW_POWER_PATCH) | grep -v '^+++ b/rtl/'; then \
		echo "$(LOW_POWER_PATCH) touches files outside rtl/"; exit 1; fi
	rm -rf $(LOW_POWER_SRC)
	mkdir -p $(LOW_POWER_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb $(LOW_POWER_SRC)/
	patch -p1 -d $(LOW_POWER_SRC) < $(LOW_POWER_PATCH)
	touch $@

# Second and third ECO stages, and the GDS of the release's final layout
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

$(FINAL_GDS): $(FINAL_DEF) scripts/stream_gds.sh | $(LATE_LOGS)
	scripts/stream_gds.sh $(FINAL_DEF) $@ > $(LATE_LOGS)/6_3_gds.log 2>&1 \
		|| { tail -20 $(LATE_LOGS)/6_3_gds.log; exit 1; }
endif

# The own checks that only release 2.1 has, beside those of every layout. The
# release's patch leaves the lanes and the dispatcher's logic as release 2.0
# has them, so release 2.0's proofs on those stand for its two lane survivors
# and for the saturation of discarded_words.
LOW_POWER_OWN_CHECKS := grade-pins-check leakage-by-vt leakage-by-vt-test grade-lef-compare grade-lef-compare-test \
	reset-x-gates-test power-report power-report-test wrapper-proofs saturation-proof slot-mutant-proof grade-mutant-proof
