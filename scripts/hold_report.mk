# Hold buffers of a layout, by the end they serve
# For another layout: make hold-report HOLD_DB=build/flow_cts/5_2_route.odb HOLD_NAME=route

HOLD_DB ?= $(FINAL_DB)
HOLD_NAME ?= $(notdir $(basename $(HOLD_DB)))
HOLD_REPORT_DIR := $(CHECKS_OUT)/hold_report
HOLD_BROKEN_DB := $(HOLD_REPORT_DIR)/broken_copy.odb

.PHONY: hold-report hold-report-test

$(HOLD_REPORT_DIR):
	mkdir -p $@

hold-report: | $(HOLD_REPORT_DIR)
	@test -f $(HOLD_DB) || { echo "hold-report: FAIL, no layout $(HOLD_DB)"; exit 1; }
	@report=$(HOLD_REPORT_DIR)/$(HOLD_NAME); \
	HOLD_DB=$(HOLD_DB) HOLD_REPORT=$$report.txt $(LAYOUT) scripts/hold_buffers.tcl > $$report.log 2>&1; \
	status=$$?; \
	if [ -f $$report.txt ]; then cat $$report.txt; else tail -20 $$report.log; fi; \
	if [ $$status -ne 0 ]; then echo "hold-report: FAIL (log $$report.log)"; exit 1; fi; \
	echo "hold-report: PASS ($$report.txt)"

# A copy of the layout with one hold buffer cut from its loads must fail, and
# the failure must name that buffer.
hold-report-test: hold-report
	@test -f $(HOLD_DB) || { echo "hold-report-test: FAIL, no layout $(HOLD_DB)"; exit 1; }
	@HOLD_DB=$(HOLD_DB) HOLD_BREAK=$(HOLD_BROKEN_DB) HOLD_REPORT=/dev/null \
		$(LAYOUT) scripts/hold_buffers.tcl > $(HOLD_REPORT_DIR)/broken_copy_make.log 2>&1 \
		|| { tail -20 $(HOLD_REPORT_DIR)/broken_copy_make.log; echo "hold-report-test: FAIL, no broken copy"; exit 1; }
	@victim=$$(sed -n 's/^disconnected //p' $(HOLD_REPORT_DIR)/broken_copy_make.log); \
	test -n "$$victim" || { echo "hold-report-test: FAIL, the copy names no disconnected buffer"; exit 1; }; \
	if HOLD_DB=$(HOLD_BROKEN_DB) HOLD_REPORT=$(HOLD_REPORT_DIR)/broken_copy.txt \
		$(LAYOUT) scripts/hold_buffers.tcl > $(HOLD_REPORT_DIR)/broken_copy.log 2>&1; then \
		echo "hold-report-test: FAIL, the copy without $$victim passed"; exit 1; fi; \
	grep -F -m1 "hold_buffers: $$victim has no output net" $(HOLD_REPORT_DIR)/broken_copy.log \
		|| { echo "hold-report-test: FAIL, the copy failed without naming $$victim"; exit 1; }; \
	rm -f $(HOLD_BROKEN_DB); \
	echo "hold-report-test: PASS, the copy without $$victim was refused"
