# Release 2.0: the 1 GHz grade
# Its RTL is release 1.2's, the release 1.1 RTL with eco/release_1_2.patch,
# plus the grade's own patch where a path report at 1 GHz calls for one. make
# applies both to a copy in build/1ghz/src, beside the locked bench and model
# with the release 1.2 patch. Every flow and check target builds the grade with
# LAYOUT_SET=1ghz, from its own constraints (constraints/1ghz) and flow steps
# (flow/grade_1ghz.tcl).

GRADE_PATCH := grade_1ghz/rtl.patch
GRADE_PATCHES := eco/release_1_2.patch $(wildcard $(GRADE_PATCH))

.PHONY: grade-source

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
GRADE_OWN_CHECKS := grade-pins-check saturation-proof slot-mutant-proof
