# Figures of the known risks on the final layout

# One session per mode at the slow corner, and one in func at the fast corner
# for the hold side of the ports. The last-IP loop, the capture-write bus and
# the port paths are timed in func, the OCC roots in every mode.
FIGURES := $(CHECKS_OUT)/release_figures
FIGURES_FUNC_SDC := $(CONSTRAINT_DIR)/func.sdc
# Macro clock gates of a release that has them: 24 in release 2.2 with the
# banked output buffer, 26 in the derivative with its two more return stacks
FIGURES_MACRO_GATES := $(if $(filter 40core,$(LAYOUT_SET)),26,24)

.PHONY: release-figures release-figures-test

release-figures:
	mkdir -p $(FIGURES)
	rm -f $(FIGURES)/figures*.txt
	for file in $(FINAL_DB) $(FINAL_SPEF); do \
		test -f $$file || { echo "release-figures: $$file is missing"; exit 1; }; \
	done
	for sdc in $(MODE_SDC); do \
		mode=$$(basename $$sdc .sdc); \
		FIGURES_DB=$(FINAL_DB) FIGURES_SPEF=$(FINAL_SPEF) FIGURES_MODE_SDC=$$sdc \
		FIGURES_OUT=$(FIGURES)/figures_$$mode.txt FIGURES_MACRO_GATES=$(FIGURES_MACRO_GATES) \
			$(LAYOUT) scripts/release_figures.tcl > $(FIGURES)/figures_$$mode.log 2>&1 \
			|| { tail -5 $(FIGURES)/figures_$$mode.log; exit 1; }; \
		cat $(FIGURES)/figures_$$mode.txt >> $(FIGURES)/figures.txt; \
		echo >> $(FIGURES)/figures.txt; \
	done
	FIGURES_DB=$(FINAL_DB) FIGURES_SPEF=$(FINAL_SPEF) FIGURES_MODE_SDC=$(FIGURES_FUNC_SDC) FIGURES_CORNER=ff \
	FIGURES_OUT=$(FIGURES)/figures_func_ff.txt \
		$(LAYOUT) scripts/release_figures.tcl > $(FIGURES)/figures_func_ff.log 2>&1 \
		|| { tail -5 $(FIGURES)/figures_func_ff.log; exit 1; }
	cat $(FIGURES)/figures_func_ff.txt >> $(FIGURES)/figures.txt
	cat $(FIGURES)/figures.txt

# The figures must fail when the last-IP registers are not found, and when
# rec_ready has no input delay, so that none of its hold paths is timed.
FIGURES_TEST_SDC := $(FIGURES)/test_sdc
release-figures-test:
	mkdir -p $(FIGURES)
	! FIGURES_LAST_IP_NAMES=no_such_register FIGURES_DB=$(FINAL_DB) FIGURES_SPEF=$(FINAL_SPEF) \
		FIGURES_MODE_SDC=$(FIGURES_FUNC_SDC) FIGURES_OUT=$(FIGURES)/test_figures.txt \
		$(LAYOUT) scripts/release_figures.tcl > $(FIGURES)/test_figures.log 2>&1
	grep 'figures not found in mode func: last-IP loop: no register named' $(FIGURES)/test_figures.log
	echo "release_figures failed as expected without last-IP registers"
	rm -rf $(FIGURES_TEST_SDC)
	mkdir -p $(FIGURES_TEST_SDC)
	cp $(CONSTRAINTS) $(FIGURES_TEST_SDC)/
	grep -q 'set_input_delay .*rec_ready' $(FIGURES_TEST_SDC)/interfaces.sdc
	sed -i '/set_input_delay .*rec_ready/d' $(FIGURES_TEST_SDC)/interfaces.sdc
	! FIGURES_DB=$(FINAL_DB) FIGURES_SPEF=$(FINAL_SPEF) FIGURES_MODE_SDC=$(FIGURES_TEST_SDC)/func.sdc \
		FIGURES_CORNER=ff FIGURES_OUT=$(FIGURES)/test_ports.txt \
		$(LAYOUT) scripts/release_figures.tcl > $(FIGURES)/test_ports.log 2>&1
	grep 'figures not found in mode func: port paths: no hold path for rec_ready to registers' \
		$(FIGURES)/test_ports.log
	echo "release_figures failed as expected without the input delay of rec_ready"
