# Release 3.0: the 40-core derivative (CORES_PER_LANE = 20), and releases 3.1
# and 3.2, its repairs
# Its RTL is release 2.3's (build/1ghz_lp/src) plus the derivative's own
# patch, whose first hunk sets the top's CORES_PER_LANE default to 20. Its
# bench and model are the locked ones with the release 1.2 patch plus the
# derivative's bench patch, which checks its core count against the RTL's. make
# applies both to a copy in build/40core/src. Every flow and check target
# builds the derivative with LAYOUT_SET=40core, from constraints/40core and
# flow/derivative_40core.tcl. As for release 2.3, the layout is release 3.1's,
# from release 2.2's RTL with the same patch (build/40core/base_src), and
# release 3.2's change is made on it by a metal-only ECO.

DERIVATIVE_RTL_PATCH := derivative_40core/rtl.patch
DERIVATIVE_BENCH_PATCH := derivative_40core/bench.patch

.PHONY: derivative-source
derivative-source: $(DERIVATIVE_SRC)/applied

# The RTL and the bench are copied apart, so that a change of the bench patch
# leaves the synthesized netlist and the layout standing: synthesis reads the
# RTL's stamp, and everything that runs the bench reads the whole copy's.
# $(call derivative_rtl,FOLDER,FROM): the derivative's patch on a copy of a
# release's RTL
define derivative_rtl
$(1)/rtl_applied: $(2)/rtl_applied $(DERIVATIVE_RTL_PATCH)
	if grep '^+++ ' $(DERIVATIVE_RTL_PATCH) | grep -v '^+++ b/rtl/'; then \
		echo "$(DERIVATIVE_RTL_PATCH) touches files outside rtl/"; exit 1; fi
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r $(2)/rtl $(1)/
	patch -p1 -d $(1) < $(DERIVATIVE_RTL_PATCH)
	touch $$@
endef
$(eval $(call derivative_rtl,$(DERIVATIVE_SRC),$(LOW_POWER_SRC)))
$(eval $(call derivative_rtl,$(DERIVATIVE_BASE),$(LOW_POWER_BASE)))

$(DERIVATIVE_SRC)/applied: $(DERIVATIVE_SRC)/rtl_applied $(LOW_POWER_SRC)/applied $(DERIVATIVE_BENCH_PATCH)
	if grep '^+++ ' $(DERIVATIVE_BENCH_PATCH) | grep -Ev '^\+\+\+ b/(tb|model)/'; then \
		echo "$(DERIVATIVE_BENCH_PATCH) touches files outside tb/ and model/"; exit 1; fi
	rm -rf $(DERIVATIVE_SRC)/model $(DERIVATIVE_SRC)/tb
	cp -r $(LOW_POWER_SRC)/model $(LOW_POWER_SRC)/tb $(DERIVATIVE_SRC)/
	patch -p1 -d $(DERIVATIVE_SRC) < $(DERIVATIVE_BENCH_PATCH)
	touch $@

# Pin order against release 2.1's final layout, which make builds with
# LAYOUT_SET=1ghz_lp: the same ports on the same edges and layers, in the same
# order. A copy with two east pins swapped must fail.
RELEASE_2_1_DEF := build/1ghz_lp/flow_cts/6_3_eco.def
PIN_ORDER := $(DERIVATIVE)/pin_order
.PHONY: derivative-pins-check derivative-pins-check-test
derivative-pins-check: $(FINAL_DEF)
	test -f $(RELEASE_2_1_DEF) || { echo "derivative-pins-check: FAIL, no $(RELEASE_2_1_DEF)"; exit 1; }
	mkdir -p $(PIN_ORDER)
	python3 scripts/pin_table.py $(RELEASE_2_1_DEF) $(PIN_ORDER)/release_2_1.csv
	python3 scripts/pin_table.py $(FINAL_DEF) $(PIN_ORDER)/derivative.csv
	python3 scripts/compare_pin_order.py $(PIN_ORDER)/release_2_1.csv $(PIN_ORDER)/derivative.csv

derivative-pins-check-test: derivative-pins-check
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
		a=re.search(r'- rec_data\[0\] .*?\+ (?:FIXED|PLACED) \( (\d+ \d+) \)', t, re.S).group(1); \
		b=re.search(r'- rec_data\[1\] .*?\+ (?:FIXED|PLACED) \( (\d+ \d+) \)', t, re.S).group(1); \
		t=t.replace('( '+a+' )', '( SWAP )').replace('( '+b+' )', '( '+a+' )').replace('( SWAP )', '( '+b+' )'); \
		open(sys.argv[2],'w').write(t)" $(FINAL_DEF) $(PIN_ORDER)/swapped.def
	python3 scripts/pin_table.py $(PIN_ORDER)/swapped.def $(PIN_ORDER)/swapped.csv
	! python3 scripts/compare_pin_order.py $(PIN_ORDER)/release_2_1.csv $(PIN_ORDER)/swapped.csv > $(PIN_ORDER)/swapped.log
	grep -q 'FAIL pin .* rec_data' $(PIN_ORDER)/swapped.log
	echo "compare_pin_order refused the layout with rec_data[0] and rec_data[1] swapped"

# The floorplan check must refuse the derivative with a macro in the corridor:
# lane 0's fifth return stack moved onto the corridor's west edge.
.PHONY: check-corridor-test
check-corridor-test: $(PLACED_DEF) | $(LOGS)
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
		x=re.search(r'PLACEMENT [^;]*?RECT \( (\d+) ', t).group(1); \
		t=re.sub(r'(- u_return_stack0\.stack_ram4\.u_stack_ram4\.u_macro fakeram_256x64 \+ \w+ \( )\d+', r'\g<1>'+x, t); \
		open(sys.argv[2],'w').write(t)" $(PLACED_DEF) $(FLOW)/macro_in_corridor.def
	! python3 scripts/check_floorplan.py --placed $(FLOW)/macro_in_corridor.def --checks macros \
		> $(LOGS)/check_corridor_test.log 2>&1
	grep -q 'u_return_stack0.stack_ram4.u_stack_ram4.u_macro stands in the corridor' $(LOGS)/check_corridor_test.log
	echo "check_floorplan refused the macro in the corridor"

# The derivative's die in um, from its final layout, for the DRC window list
DERIVATIVE_DIE_UM = $(shell sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(FINAL_DEF) | \
	awk '{ printf "%.3f %.3f", $$1 / 1000, $$2 / 1000 }')

# The own checks that only the derivative has, beside those of every layout.
# Its RTL patch changes only the top's core count, so release 2.1's wrapper
# proofs stand for its wrappers, and release 2.0's proofs on the lane and
# dispatcher files are run for its two lane survivors and the saturation of
# discarded_words, on release 2.0's lane at 16 cores per lane.
# derivative-slot-proof proves the slot survivor on release 3.2's own lane at
# 20 cores per lane.
DERIVATIVE_OWN_CHECKS := derivative-pins-check derivative-pins-check-test check-corridor-test leakage-by-vt leakage-by-vt-test \
	reset-x-gates-test power-report power-report-test wrapper-proofs saturation-proof slot-mutant-proof grade-mutant-proof \
	derivative-slot-proof
