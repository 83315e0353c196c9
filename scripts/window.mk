# Releases 2.3 and 3.2: the return window mended on the layouts of releases 2.2
# and 3.1 by a metal-only ECO
# The release's RTL (build/1ghz_lp/src or build/40core/src) takes the patch
# repair/window.patch, and its synthesis is the reference that the ECO's
# netlist is proved against. The ECO (flow/eco_window.tcl) moves two nets on
# the final database of release 2.2 or 3.1, which make builds from the RTL
# before the patch (base_src).

ifneq ($(filter 1ghz_lp 40core,$(LAYOUT_SET)),)
WINDOW := $(LATE)/window
RELEASE_SRC := $(if $(filter 40core,$(LAYOUT_SET)),$(DERIVATIVE_SRC),$(LOW_POWER_SRC))
RELEASE_BASE := $(if $(filter 40core,$(LAYOUT_SET)),$(DERIVATIVE_BASE),$(LOW_POWER_BASE))
RELEASE_RTL := $(patsubst rtl/%,$(RELEASE_SRC)/rtl/%,$(SOURCE_RTL))
RELEASE_SYNTH_DIR := $(CHECKS_OUT)/release_synth
RELEASE_SYNTH := $(RELEASE_SYNTH_DIR)/1_synth.v

.PHONY: release-synth window-layout window-equivalence window-compare window-compare-test window-bench-release

release-synth: $(RELEASE_SYNTH)

$(RELEASE_SYNTH): $(RELEASE_SRC)/rtl_applied $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(RELEASE_SYNTH_DIR)/reports
	$(SYNTH_ENV) $(SYNTHESIZE) $@ $(RELEASE_SYNTH_DIR)/reports $(RELEASE_SYNTH_DIR)/synth_stages $(SYNTH_SDC) \
		$(RELEASE_RTL) > $(RELEASE_SYNTH_DIR)/1_synth.log 2>&1 || { tail -20 $(RELEASE_SYNTH_DIR)/1_synth.log; exit 1; }

# The select's old reader net and the new one, !return_valid
WINDOW_NETS := $(if $(filter 40core,$(LAYOUT_SET)),_014228_ net4241,_013038_ _014908_)
$(eval $(call metal_eco,$(WINDOW),$(LATE)/6_3_eco.odb,$(LATE)/6_3_eco.spef,$(CTS_SDC),flow/eco_window.tcl,\
	FLOW_ECO_SET=$(LAYOUT_SET),,,M4,$(WINDOW_NETS),$(lastword $(WINDOW_NETS)) 7_3_after_path.txt))

# The same change on the synthesized netlist that the layout was built from,
# which the sign-off reads as the release's netlist. In release 3.1's netlist
# no net carries !return_valid, so the inverter that read window_open's output
# takes return_valid instead, and the pins on each side of it change places.
WINDOW_SYNTH := $(WINDOW)/1_synth.v
WINDOW_SYNTH_MOVES_1ghz_lp := _047559_/A=_013038_:_014908_ _047596_/A=_013038_:_014908_ _047599_/B=_013038_:_014908_
WINDOW_SYNTH_MOVES_40core := _050621_/A=_014228_:_016305_ _083304_/A1=_014228_:_016309_ _083309_/B1=_014228_:_016309_ \
	_050622_/C=_016309_:_016305_ _083304_/B2=_016309_:_016305_ _083309_/A1=_016309_:_016305_
$(WINDOW_SYNTH): $(SYNTH_NETLIST) scripts/netlist_eco.py | $(WINDOW)/logs
	python3 scripts/netlist_eco.py $(SYNTH_NETLIST) $@ $(WINDOW_SYNTH_MOVES_$(LAYOUT_SET)) > $(WINDOW)/logs/1_synth.log

window-layout: $(FINAL_DB) $(FINAL_GDS) $(WINDOW_SYNTH)

# The ECO's netlist against the release's RTL, and it and the changed
# synthesized netlist against the RTL's own synthesis by random-pattern
# signatures
WINDOW_PATTERNS := 65536
window-equivalence: $(FINAL_NETLIST) $(RELEASE_SYNTH)
	$(PROVE_EQUIVALENCE) $(abspath $(CHECKS_OUT))/window_equivalence $(FINAL_NETLIST) $(RELEASE_SYNTH_DIR)/synth_stages \
		$(RELEASE_RTL)

window-compare: $(FINAL_NETLIST) $(WINDOW_SYNTH) $(RELEASE_SYNTH)
	for netlist in $(FINAL_NETLIST) $(WINDOW_SYNTH); do \
		python3 scripts/eco_compare.py --patterns $(WINDOW_PATTERNS) check $(RELEASE_SYNTH) $$netlist \
			> $(WINDOW)/check_$$(basename $$netlist .v).txt || { tail -20 $(WINDOW)/check_$$(basename $$netlist .v).txt; \
			exit 1; }; \
		echo "$$netlist: $$(tail -2 $(WINDOW)/check_$$(basename $$netlist .v).txt | head -1)"; \
	done

# The signature check must refuse the layout from before the ECO, and name the
# count's registers.
window-compare-test: $(LATE)/6_3_final.v $(RELEASE_SYNTH)
	! python3 scripts/eco_compare.py --patterns $(WINDOW_PATTERNS) check $(RELEASE_SYNTH) $(LATE)/6_3_final.v \
		> $(WINDOW)/check_test.txt 2>&1
	grep -m 2 'MISMATCH u_formatter.ahead_count' $(WINDOW)/check_test.txt
	echo "eco_compare refused the layout from before the ECO against the release's synthesis"

# The new test on the RTL from before the patch, where it must fail with its own line
window-bench-release: $(RELEASE_BASE)/rtl_applied $(RELEASE_SRC)/applied
	$(MAKE) --no-print-directory repair-bench-fail REPAIR_BENCH_RTL=$(RELEASE_BASE)/rtl REPAIR_BENCH_SRC=$(RELEASE_SRC) \
		REPAIR_BENCH_OUT=$(CHECKS_OUT)/window_bench_before REPAIR_BENCH_TESTS=pop_pairs

WINDOW_OWN_CHECKS := window-equivalence window-compare window-compare-test window-bench-release
endif
