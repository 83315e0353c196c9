# Workload power by macro group and by cell group, from a power-only sign-off run
# For a run folder that exists: make power-report POWER_RUN=build/signoff/nisqually_ptd_1ghz LAYOUT_SET=1ghz

POWER_OUT = $(CHECKS_OUT)/signoff_power
POWER_RUN ?=
POWER_SOURCE = $(or $(POWER_RUN),$(POWER_OUT))
POWER_REPORT = $(CHECKS_OUT)/power_report
POWER_TEST = $(CHECKS_OUT)/power_report_test
power_groups = python3 scripts/power_groups.py $(if $(filter 40core,$(LAYOUT_SET)),--stack-rams 5) \
	$(if $(filter 1ghz_lp 40core,$(LAYOUT_SET)),--banked-output-buffer)

.PHONY: power-report power-report-test

# The power check brings its own workload simulation (activity/), so --only
# power is enough for report.json's power figures.
power-report:
	@mkdir -p $(CHECKS_OUT)
ifeq ($(POWER_RUN),)
	signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_OUT) -j 4
endif
	@$(power_groups) $(POWER_SOURCE) --limits $(LIMITS) --out $(POWER_REPORT).csv > $(POWER_REPORT).txt 2>&1; \
	status=$$?; \
	cat $(POWER_REPORT).txt; \
	if [ $$status -ne 0 ]; then echo "power-report: FAIL ($(POWER_REPORT).txt)"; exit 1; fi; \
	echo "power-report: PASS ($(POWER_REPORT).txt, $(POWER_REPORT).csv)"

# Two copies of the run folder must be refused: one with instances.tsv cut
# to its first 1,000 lines, and one without it. The other files are links.
power-report-test:
	@test -f $(POWER_SOURCE)/power/instances.tsv || { echo "power-report-test: FAIL, no run folder $(POWER_SOURCE)"; exit 1; }
	@rm -rf $(POWER_TEST); \
	source=$$(realpath $(POWER_SOURCE)); \
	for copy in short missing; do \
		mkdir -p $(POWER_TEST)/$$copy/power; \
		ln -s $$source/report.json $$source/activity $(POWER_TEST)/$$copy/; \
		for file in $$source/power/*; do \
			[ $${file##*/} = instances.tsv ] || ln -s $$file $(POWER_TEST)/$$copy/power/; \
		done; \
	done; \
	head -n 1000 $$source/power/instances.tsv > $(POWER_TEST)/short/power/instances.tsv; \
	for copy in short missing; do \
		if $(power_groups) $(POWER_TEST)/$$copy --limits $(LIMITS) > $(POWER_TEST)/$$copy.log 2>&1; then \
			echo "power-report-test: FAIL, the $$copy copy passed"; exit 1; fi; \
	done; \
	grep -m1 "^power_groups: FAIL, short .*instances.tsv" $(POWER_TEST)/short.log \
		|| { cat $(POWER_TEST)/short.log; echo "power-report-test: FAIL, the cut copy failed for another reason"; exit 1; }; \
	grep -m1 "^power_groups: FAIL, no .*instances.tsv" $(POWER_TEST)/missing.log \
		|| { cat $(POWER_TEST)/missing.log; echo "power-report-test: FAIL, the copy without instances.tsv failed for another reason"; exit 1; }; \
	echo "power-report-test: PASS, the cut copy and the copy without instances.tsv were refused"
