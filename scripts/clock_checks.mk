# Clock checks of a layout

# Clock insertion and skew in each mode, by default on the clock tree's DEF.
# For the final design: make clock-report CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF)
CLOCK_DEF ?= $(CTS_DEF)
CLOCK_SPEF ?=
CLOCK_MAX_INSERTION ?= 350
CLOCK_MAX_SKEW ?= 80

clock-report: $(CLOCK_DEF) | $(LATE_LOGS)
	@failed=0; : > $(LATE)/clock_report.txt; \
	for sdc in $(MODE_SDC); do \
		mode=$$(basename $$sdc .sdc); \
		CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE_SDC=$$sdc \
		CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
			$(LAYOUT) scripts/clock_report.tcl > $(LATE_LOGS)/clock_$$mode.log 2>&1 || failed=1; \
		sed -n '/^mode /,$$p' $(LATE_LOGS)/clock_$$mode.log | tee -a $(LATE)/clock_report.txt; \
	done; \
	exit $$failed
