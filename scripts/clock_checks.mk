# Clock checks of a layout

# Clock insertion, skew and clock-path slew in each mode, by default on the clock tree's DEF.
# For the final design: make clock-report CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF)
CLOCK_DEF ?= $(CTS_DEF)
CLOCK_SPEF ?=
CLOCK_MAX_INSERTION ?= 350
CLOCK_MAX_SKEW ?= 80
CLOCK_SLEW_SDC ?= $(CTS_SDC)
CLOCK_REPORT_DIR ?= $(if $(filter eco1,$(LAYOUT_SET)),build/eco1,$(LATE))
CLOCK_CHECKS := $(CHECKS_OUT)/clock_checks

.PHONY: clock-report clock-report-test scan-enable-report scan-enable-report-test

clock-report:
	@for input in $(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_SLEW_SDC); do \
		test -f $$input || { echo "clock-report: FAIL, no $$input"; exit 1; }; \
	done
	@mkdir -p $(CLOCK_REPORT_DIR)/logs
	@failed=0; : > $(CLOCK_REPORT_DIR)/clock_report.txt; \
	for sdc in $(MODE_SDC); do \
		mode=$$(basename $$sdc .sdc); \
		log=$(CLOCK_REPORT_DIR)/logs/clock_$$mode.log; \
		CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE_SDC=$$sdc CLOCK_SLEW_SDC=$(CLOCK_SLEW_SDC) \
		CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
			$(LAYOUT) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
		if grep -q '^mode ' $$log; then sed -n '/^mode /,$$p' $$log; else tail -5 $$log; fi \
			| tee -a $(CLOCK_REPORT_DIR)/clock_report.txt; \
	done; \
	exit $$failed

# Damaged copies of the final SPEF
# The first net that the DEF lists with only the given load pin and one Y driver
# is taken, and its capacitance in the SPEF is scaled. Each net is read whole,
# up to its semicolon, since a net with many pins runs over several lines.
FIND_LEAF_NET = sed -n '/^NETS /,/^END NETS/p' $(FINAL_DEF) | awk -v load=$(1) 'BEGIN { RS = ";" } \
	$$1 == "-" { drivers = 0; loads = 0; others = 0; \
		for (i = 3; i <= NF && $$i != "+"; i++) if ($$i == "(") { \
			if ($$(i + 2) == "Y") drivers++; else if ($$(i + 2) == load) loads++; else others++ } \
		if (drivers == 1 && loads > 0 && others == 0) { print $$2; exit } }'
LEAF_NET_LOADS = sed -n '/^NETS /,/^END NETS/p' $(FINAL_DEF) | awk -v net="$(1)" -v load=$(2) 'BEGIN { RS = ";" } \
	$$1 == "-" && $$2 == net { for (i = 3; i <= NF && $$i != "+"; i++) \
		if ($$i == "(" && $$(i + 2) == load) { name = $$(i + 1) "/" load; gsub(/\\/, "", name); print name }; exit }'
SCALE_NET_CAPACITANCE = awk -v net="$(1)" -v factor=$(2) 'BEGIN { id = net } \
	/^\*NAME_MAP/ { map = 1 } map && $$2 == net { id = $$1 } /^\*PORTS|^\*D_NET/ { map = 0 } \
	/^\*D_NET/ { inside = ($$2 == id); if (inside) { $$3 = $$3 * factor; scaled = 1 } } \
	inside && /^\*CAP/ { caps = 1; print; next } inside && /^\*(RES|END)/ { caps = 0 } \
	inside && caps && NF >= 3 { $$NF = $$NF * factor } { print } \
	END { if (!scaled) exit 1 }' $(FINAL_SPEF)

# Constraints without a clock-path slew limit must be refused. A leaf clock net
# with a hundred times its capacitance must fail the slew check, and the failure
# must name one of its clock pins. One mode is enough.
CLOCK_TEST_DIR := $(CLOCK_CHECKS)/slew_test
clock-report-test:
	@for input in $(FINAL_DEF) $(FINAL_SPEF) $(CTS_SDC); do \
		test -f $$input || { echo "clock-report-test: FAIL, no $$input"; exit 1; }; \
	done
	@mkdir -p $(CLOCK_TEST_DIR)
	@if $(MAKE) --no-print-directory clock-report CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) \
		MODE_SDC=$(CONSTRAINT_DIR)/capture.sdc CLOCK_SLEW_SDC=$(CONSTRAINT_DIR)/capture.sdc \
		CLOCK_REPORT_DIR=$(CLOCK_TEST_DIR)/no_limit > $(CLOCK_TEST_DIR)/no_limit.log 2>&1; then \
		echo "clock-report-test: FAIL, constraints without a clock-path slew limit passed"; exit 1; fi; \
	grep -q 'has no set_max_transition -clock_path line' $(CLOCK_TEST_DIR)/no_limit/clock_report.txt \
		|| { echo "clock-report-test: FAIL, constraints without a limit failed for another reason"; exit 1; }
	@net=$$($(call FIND_LEAF_NET,CLK)); \
	test -n "$$net" || { echo "clock-report-test: FAIL, no leaf clock net in $(FINAL_DEF)"; exit 1; }; \
	$(call SCALE_NET_CAPACITANCE,$$net,100) > $(CLOCK_TEST_DIR)/damaged.spef \
		|| { echo "clock-report-test: FAIL, $$net not in $(FINAL_SPEF)"; exit 1; }; \
	$(call LEAF_NET_LOADS,$$net,CLK) > $(CLOCK_TEST_DIR)/damaged_pins.txt; \
	if $(MAKE) --no-print-directory clock-report CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CLOCK_TEST_DIR)/damaged.spef \
		MODE_SDC=$(CONSTRAINT_DIR)/capture.sdc CLOCK_REPORT_DIR=$(CLOCK_TEST_DIR) > $(CLOCK_TEST_DIR)/make.log 2>&1; then \
		echo "clock-report-test: FAIL, the copy with $$net at a hundred times its capacitance passed"; exit 1; fi; \
	grep '^    over' $(CLOCK_TEST_DIR)/clock_report.txt | grep -F -f $(CLOCK_TEST_DIR)/damaged_pins.txt | head -3; \
	grep '^    over' $(CLOCK_TEST_DIR)/clock_report.txt | grep -q -F -f $(CLOCK_TEST_DIR)/damaged_pins.txt \
		|| { echo "clock-report-test: FAIL, the copy failed without naming a clock pin of $$net"; exit 1; }; \
	echo "clock-report-test: PASS, the copy with $$net at a hundred times its capacitance was refused"

# Arrival of scan_en at every SE pin and OCC gate in capture, against the time
# before the first capture edge (Nisqually-PTD specification, Scan)
SCAN_ENABLE_DB ?= $(FINAL_DB)
SCAN_ENABLE_SPEF ?= $(FINAL_SPEF)
SCAN_ENABLE_SDC := $(CONSTRAINT_DIR)/capture.sdc
SCAN_ENABLE_DIR ?= $(CLOCK_CHECKS)/scan_enable
scan-enable-report:
	@for input in $(SCAN_ENABLE_DB) $(SCAN_ENABLE_SPEF) $(SCAN_ENABLE_SDC); do \
		test -f $$input || { echo "scan-enable-report: FAIL, no $$input"; exit 1; }; \
	done
	@mkdir -p $(SCAN_ENABLE_DIR)
	@FLOW_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) \
		$(LAYOUT) scripts/scan_enable_report.tcl > $(SCAN_ENABLE_DIR)/scan_enable.log 2>&1; \
	status=$$?; \
	grep -E '^(scan_en|    over)|scan_enable_report:' $(SCAN_ENABLE_DIR)/scan_enable.log \
		| tee $(SCAN_ENABLE_DIR)/scan_enable.txt; \
	grep -q '^scan_en SE pins' $(SCAN_ENABLE_DIR)/scan_enable.log || { tail -5 $(SCAN_ENABLE_DIR)/scan_enable.log; status=1; }; \
	exit $$status

# A scan_en buffer net with ten thousand times its capacitance must fail, and the
# failure must name one of its SE pins.
SCAN_ENABLE_TEST_DIR := $(CLOCK_CHECKS)/scan_enable_test
scan-enable-report-test:
	@for input in $(FINAL_DB) $(FINAL_DEF) $(FINAL_SPEF); do \
		test -f $$input || { echo "scan-enable-report-test: FAIL, no $$input"; exit 1; }; \
	done
	@mkdir -p $(SCAN_ENABLE_TEST_DIR)
	@net=$$($(call FIND_LEAF_NET,SE)); \
	test -n "$$net" || { echo "scan-enable-report-test: FAIL, no scan_en buffer net in $(FINAL_DEF)"; exit 1; }; \
	$(call SCALE_NET_CAPACITANCE,$$net,10000) > $(SCAN_ENABLE_TEST_DIR)/damaged.spef \
		|| { echo "scan-enable-report-test: FAIL, $$net not in $(FINAL_SPEF)"; exit 1; }; \
	$(call LEAF_NET_LOADS,$$net,SE) > $(SCAN_ENABLE_TEST_DIR)/damaged_pins.txt; \
	if $(MAKE) --no-print-directory scan-enable-report SCAN_ENABLE_DB=$(FINAL_DB) \
		SCAN_ENABLE_SPEF=$(SCAN_ENABLE_TEST_DIR)/damaged.spef SCAN_ENABLE_DIR=$(SCAN_ENABLE_TEST_DIR) \
		> $(SCAN_ENABLE_TEST_DIR)/make.log 2>&1; then \
		echo "scan-enable-report-test: FAIL, the copy with $$net at ten thousand times its capacitance passed"; exit 1; fi; \
	grep -E '^scan_en .* latest .* FAIL' $(SCAN_ENABLE_TEST_DIR)/scan_enable.txt \
		| grep -F -f $(SCAN_ENABLE_TEST_DIR)/damaged_pins.txt \
		|| { echo "scan-enable-report-test: FAIL, the copy failed without naming an SE pin of $$net"; exit 1; }; \
	echo "scan-enable-report-test: PASS, the copy with $$net at ten thousand times its capacitance was refused"
