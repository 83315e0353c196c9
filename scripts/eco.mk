# Release 1.2: the ECO on the release 1.1 layout
# The patch in eco/ changes the RTL, the model and the testbench of a copy in
# build/eco1/src; the checkout keeps release 1.1's files. The layout change is
# made on spare cells by the ECO stages, from release 1.1's final database.

ECO := build/eco1
ECO_PATCH := eco/release_1_2.patch
ECO_SRC := $(ECO)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SOURCE_RTL))
ECO_LOGS := $(ECO)/logs
ECO_SYNTH := $(ECO)/1_synth.v
ECO_SPARES := $(ECO)/spares_used.csv
ECO_DB := $(ECO)/7_eco.odb
ECO_DEF := $(ECO)/7_eco.def
ECO_SPEF := $(ECO)/7_eco.spef
ECO_NETLIST := $(ECO)/7_final.v
ECO_GDS := $(ECO)/7_final.gds
ECO_CONFIG := signoff/nisqually_ptd_eco1.toml

.PHONY: eco-source eco-synth eco-layout eco-gds eco-bench eco-bench-release-1-1 eco-compare eco-compare-test \
	eco-equivalence

# Patched copy of the sources
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(SOURCE_RTL) $(wildcard rtl/sram_models/*.v) $(wildcard model/*.sv) $(wildcard tb/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Synthesis of the patched RTL, the reference that the ECO is proved against
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/applied $(CONSTRAINTS) tools/synth.tcl | $(ECO_LOGS)
	$(SYNTHESIZE) $@ $(ECO)/reports $(ECO)/synth_stages $(FLOW_SDC) $(ECO_RTL) > $(ECO_LOGS)/1_synth.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }

# Spares connected on the release 1.1 database, the changed nets routed and
# spliced back, and the final database, netlist, extracted wires and GDS, with
# the timing through the joined nets and the new ones
ECO_REPORT_NETS := _011138_ _011139_ _018398_ _018359_ _018361_ _021334_ _021336_ eco_address_low_zero \
	eco_address_unclaimed eco_config_ignored eco_discard_count_n eco_discard_count
ECO_PATH_REPORTS := eco_discard_count 7_3_after_path.txt eco_config_ignored 7_3_after_ignored_path.txt
$(eval $(call metal_eco,$(ECO),$(BASE_DB),$(BASE_SPEF),$(CTS_SDC),flow/eco_spares.tcl,SPARE_PLAN=$(SPARE_PLAN),\
	$(SPARE_PLAN),$(ECO_SPARES),M4,$(ECO_REPORT_NETS),$(ECO_PATH_REPORTS)))

eco-layout: $(ECO_DB)

eco-gds: $(ECO_GDS)

# The spare check must refuse the ECO's layout with a used spare input left on
# its tie net and with an unused spare input moved off its own. The first row
# of the ECO's list that takes an input off its tie net gives the instance,
# pin and cluster; fields are counted from both ends, since a function may
# hold commas.
SPARES_ECO_TEST := build/eco1/spares_eco_test
eco_input = $(shell awk -F, 'NR > 1 && $$(NF - 1) !~ /^(Y|QN|GCLK|H|L)$$/ && $$NF != "spare_" $$3 "_low" \
	{ print $$1, $$(NF - 1), $$3; exit }' $(ECO_SPARES) < /dev/null)
eco_instance = $(word 1,$(eco_input))
eco_pin = $(word 2,$(eco_input))
eco_tie = spare_$(word 3,$(eco_input))_low

check-spares-eco-test: $(ECO_DEF) $(ECO_SPARES)
	test -n "$(eco_input)" || { echo "$(ECO_SPARES) takes no spare input off its tie net"; exit 1; }
	mkdir -p $(SPARES_ECO_TEST)
	$(check_spares) $(ECO_DEF) --used $(ECO_SPARES) > $(SPARES_ECO_TEST)/eco.log 2>&1 \
		|| { tail -20 $(SPARES_ECO_TEST)/eco.log; exit 1; }
	sed -E 's/\( $(eco_instance) $(eco_pin) \)//; s/^( *- $(eco_tie) )/\1( $(eco_instance) $(eco_pin) ) /' \
		$(ECO_DEF) > $(SPARES_ECO_TEST)/tied.def
	! $(check_spares) $(SPARES_ECO_TEST)/tied.def --used $(ECO_SPARES) > $(SPARES_ECO_TEST)/tied.log 2>&1
	grep -q '$(eco_instance)/$(eco_pin) is on $(eco_tie), the used list has' $(SPARES_ECO_TEST)/tied.log
	! grep -q '^spare_x14_y10_nor2,' $(ECO_SPARES) || { echo "spare_x14_y10_nor2 is used, pick another unused spare"; exit 1; }
	sed -E 's/\( spare_x14_y10_nor2 A \)//; s/\( $(eco_instance) $(eco_pin) \)/& ( spare_x14_y10_nor2 A )/' \
		$(ECO_DEF) > $(SPARES_ECO_TEST)/untied.def
	! $(check_spares) $(SPARES_ECO_TEST)/untied.def --used $(ECO_SPARES) > $(SPARES_ECO_TEST)/untied.log 2>&1
	grep -q 'spare_x14_y10_nor2/A is on .*, not tied to spare_x14_y10_low' $(SPARES_ECO_TEST)/untied.log
	echo "check_spares refused $(eco_instance)/$(eco_pin) left tied and spare_x14_y10_nor2/A taken off its tie net"

# The new directed test of the patched bench: it passes on the patched RTL and
# must fail on release 1.1's, which does not count ignored writes.
ECO_TEST := ignored
ECO_SEED := 21
eco-bench: $(ECO_SRC)/applied
	scripts/rtl_bench.sh $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO)/bench $(ECO_TEST) $(ECO_SEED) \
		> $(ECO)/bench.log 2>&1 || { tail -20 $(ECO)/bench.log; exit 1; }
	grep -E '^(ignored|BENCH|rtl_bench)' $(ECO)/bench.log | tail -25

eco-bench-release-1-1: $(ECO_SRC)/applied
	! scripts/rtl_bench.sh rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO)/bench_release_1_1 $(ECO_TEST) $(ECO_SEED) \
		> $(ECO)/bench_release_1_1.log 2>&1
	grep -q 'BENCH FAIL' $(ECO)/bench_release_1_1.log || { tail -20 $(ECO)/bench_release_1_1.log; \
		echo "eco-bench-release-1-1: the run failed without a bench failure"; exit 1; }
	grep -m 5 -E 'Error|FAIL' $(ECO)/bench_release_1_1.log
	echo "eco-bench-release-1-1: the release 1.1 RTL fails the new test, as it must"

# Registers whose next state the patch changes, found from the two syntheses,
# and the release 1.1 nets that carry the logic the change taps
# (random-pattern signatures, 65,536 patterns: the saturating counter's top
# bits need that many), and the ECO's netlist held to the patched synthesis
ECO_PATTERNS := 65536
eco-compare: $(ECO_SYNTH) $(SYNTH_NETLIST) $(BASE_NETLIST) $(ECO_NETLIST)
	python3 scripts/eco_compare.py --patterns $(ECO_PATTERNS) compare $(SYNTH_NETLIST) $(ECO_SYNTH) \
		--final $(BASE_NETLIST) > $(ECO)/compare.txt || { tail -20 $(ECO)/compare.txt; exit 1; }
	grep -E '^(state elements|patterns|  u_dispatch)' $(ECO)/compare.txt | head -40
	python3 scripts/eco_compare.py --patterns $(ECO_PATTERNS) check $(ECO_SYNTH) $(ECO_NETLIST) > $(ECO)/check.txt \
		|| { tail -20 $(ECO)/check.txt; exit 1; }
	tail -3 $(ECO)/check.txt

# The signature check must refuse release 1.1's synthesis against the patched
# one, and name the counter's registers.
eco-compare-test: $(ECO_SYNTH) $(SYNTH_NETLIST)
	! python3 scripts/eco_compare.py --patterns $(ECO_PATTERNS) check $(ECO_SYNTH) $(SYNTH_NETLIST) \
		> $(ECO)/check_test.txt 2>&1
	grep -m 3 'discarded_count' $(ECO)/check_test.txt
	echo "eco_compare refused the release 1.1 synthesis against the patched one"

# The ECO's netlist against the patched RTL
eco-equivalence: $(ECO_NETLIST) $(ECO_SYNTH)
	$(PROVE_EQUIVALENCE) $(realpath build)/eco1/equivalence $(ECO_NETLIST) $(ECO)/synth_stages $(ECO_RTL)

# The own checks that only the ECO's layout has, beside those of every layout
ECO_OWN_CHECKS := check-spares-eco-test eco-bench eco-bench-release-1-1 eco-compare eco-compare-test eco-equivalence
