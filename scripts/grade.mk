# Release 2.0: the 1 GHz grade
# Its RTL is release 1.2's, the release 1.1 RTL with eco/release_1_2.patch,
# plus the grade's own patch where a path report at 1 GHz calls for one. make
# applies both to a copy in build/1ghz/src, beside the locked bench and model
# with the release 1.2 patch. Every flow and check target builds the grade with
# LAYOUT_SET=1ghz, from its own constraints (constraints/1ghz) and flow steps
# (flow/grade_1ghz.tcl).

GRADE_PATCH := grade_1ghz/rtl.patch
GRADE_PATCHES := eco/release_1_2.patch $(wildcard $(GRADE_PATCH))

.PHONY: grade-source grade-bench-reset grade-bench-release-1-2

grade-source: $(GRADE_SRC)/applied

$(GRADE_SRC)/applied: $(SOURCE_RTL) $(wildcard rtl/sram_models/*.v) $(wildcard model/*.sv) $(wildcard tb/*.sv) \
		$(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl model tb $(GRADE_SRC)/
	patch -p1 -d $(GRADE_SRC) < eco/release_1_2.patch
	if [ -f $(GRADE_PATCH) ]; then \
		if grep '^+++ ' $(GRADE_PATCH) | grep -v '^+++ b/rtl/'; then \
			echo "$(GRADE_PATCH) touches files outside rtl/"; exit 1; fi; \
		patch -p1 -d $(GRADE_SRC) < $(GRADE_PATCH); \
	fi
	touch $@

# The grade's pin table against release 1.2's final layout, which make builds
# with LAYOUT_SET=eco1 (make eco-layout)
GRADE_PIN_TABLE := grade_1ghz/pins_release_1_2.csv
RELEASE_1_2_DEF := build/eco1/7_eco.def

.PHONY: grade-pins-check
grade-pins-check:
	test -f $(RELEASE_1_2_DEF) || { echo "grade-pins-check: FAIL, no $(RELEASE_1_2_DEF)"; exit 1; }
	mkdir -p $(GRADE)
	python3 scripts/pin_table.py --shapes $(RELEASE_1_2_DEF) $(GRADE)/pins_release_1_2.csv
	tail -n +2 $(GRADE_PIN_TABLE) | diff -q - $(GRADE)/pins_release_1_2.csv \
		|| { echo "grade-pins-check: FAIL, $(GRADE_PIN_TABLE) differs from $(RELEASE_1_2_DEF)"; exit 1; }
	echo "grade-pins-check: PASS, $(GRADE_PIN_TABLE) holds the pins of $(RELEASE_1_2_DEF)"

# The own checks that only the grade has, beside those of every layout
GRADE_OWN_CHECKS := grade-pins-check saturation-proof slot-mutant-proof grade-bench-reset grade-bench-release-1-2 leakage-by-vt leakage-by-vt-test grade-mutant-proof grade-lef-compare grade-lef-compare-test

# The grade's reset fix on the bench at 1 GHz: reset seed 3 passes on the
# grade's RTL and must fail on release 1.2's, whose ingest took a word at the
# fifth clk_rx edge after a clk_core reset alone.
GRADE_RESET_SEED := 3
grade-bench-reset: $(GRADE_SRC)/applied
	RTL_BENCH_PERIOD_NS=1.0 scripts/rtl_bench.sh $(GRADE_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb $(GRADE)/bench \
		reset $(GRADE_RESET_SEED) > $(GRADE)/bench_reset.log 2>&1 || { tail -20 $(GRADE)/bench_reset.log; exit 1; }
	grep -E '^(BENCH|rtl_bench)' $(GRADE)/bench_reset.log | tail -3

grade-bench-release-1-2: $(GRADE_SRC)/applied $(ECO_SRC)/applied
	! RTL_BENCH_PERIOD_NS=1.0 scripts/rtl_bench.sh $(ECO_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb \
		$(GRADE)/bench_release_1_2 reset $(GRADE_RESET_SEED) > $(GRADE)/bench_release_1_2.log 2>&1
	grep -m 1 'BENCH FAIL reset' $(GRADE)/bench_release_1_2.log || { tail -20 $(GRADE)/bench_release_1_2.log; \
		echo "grade-bench-release-1-2: the run failed without a reset failure"; exit 1; }
	echo "grade-bench-release-1-2: release 1.2's RTL fails the reset seed at 1 GHz, as it must"

# Leakage of the final layout's cells by threshold voltage at TT; the report
# must refuse a layout with a cell that the kit's Liberty lacks.
.PHONY: leakage-by-vt leakage-by-vt-test
leakage-by-vt: $(FINAL_DEF)
	mkdir -p $(CHECKS_OUT)
	python3 scripts/leakage_by_vt.py $(FINAL_DEF) | tee $(CHECKS_OUT)/leakage_by_vt.txt

leakage-by-vt-test: $(FINAL_DEF)
	mkdir -p $(CHECKS_OUT)/leakage_test
	sed -E '0,/ INVx2_ASAP7_75t_R /s// INVx2_NO_SUCH_CELL_R /' $(FINAL_DEF) > $(CHECKS_OUT)/leakage_test/unknown.def
	! python3 scripts/leakage_by_vt.py $(CHECKS_OUT)/leakage_test/unknown.def > $(CHECKS_OUT)/leakage_test/unknown.log 2>&1
	grep -q 'no leakage for 1 masters: INVx2_NO_SUCH_CELL_R' $(CHECKS_OUT)/leakage_test/unknown.log
	echo "leakage_by_vt refused the layout with an unknown cell"

# Lane 0's continue_end[1] mutant, proved equal on the grade's copy of the lane
.PHONY: grade-mutant-proof
grade-mutant-proof: $(GRADE_SRC)/applied
	$(MAKE) --no-print-directory mutant-proof MUTANT_PROOF_RTL=$(GRADE_SRC)/rtl/ptd_lane.v \
		MUTANT_PROOF_DIR=$(GRADE)/mutant_proof

# The grade's abstract against release 1.2's (make handoff LAYOUT_SET=eco1
# writes that one): same size and every pin in the same place, and a copy with
# one pin moved must fail.
RELEASE_1_2_LEF := build/eco1/views/nisqually_ptd.lef
GRADE_LEF := $(CHECKS_OUT)/views/nisqually_ptd.lef
.PHONY: grade-lef-compare grade-lef-compare-test
grade-lef-compare: $(GRADE_LEF)
	test -f $(RELEASE_1_2_LEF) || { echo "grade-lef-compare: FAIL, no $(RELEASE_1_2_LEF)"; exit 1; }
	python3 scripts/compare_lef_pins.py $(RELEASE_1_2_LEF) $(GRADE_LEF) | tee $(CHECKS_OUT)/views/lef_compare.txt

grade-lef-compare-test: $(GRADE_LEF)
	test -f $(RELEASE_1_2_LEF) || { echo "grade-lef-compare-test: FAIL, no $(RELEASE_1_2_LEF)"; exit 1; }
	mkdir -p $(CHECKS_OUT)/views_test
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
		open(sys.argv[2],'w').write(re.sub(r'(PIN rec_valid\n(?:.*\n)*?\s*RECT\s+)186.432 132.576', r'\g<1>186.432 132.600', t, 1))" \
		$(GRADE_LEF) $(CHECKS_OUT)/views_test/moved_pin.lef
	! python3 scripts/compare_lef_pins.py $(RELEASE_1_2_LEF) $(CHECKS_OUT)/views_test/moved_pin.lef \
		> $(CHECKS_OUT)/views_test/lef_compare_test.log 2>&1
	grep -q 'pin rec_valid is OUTPUT' $(CHECKS_OUT)/views_test/lef_compare_test.log
	echo "compare_lef_pins refused the abstract with rec_valid moved"
