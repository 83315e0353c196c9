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

# The own checks that only release 2.1 has, beside those of every layout
LOW_POWER_OWN_CHECKS := grade-pins-check leakage-by-vt leakage-by-vt-test grade-lef-compare grade-lef-compare-test \
	reset-x-gates-test
