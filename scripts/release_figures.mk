# Figures of the known risks on the final layout

# One session per mode at the slow corner. The last-IP loop and the
# capture-write bus are timed in func, the OCC roots in every mode.
FIGURES := $(CHECKS_OUT)/release_figures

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
		FIGURES_OUT=$(FIGURES)/figures_$$mode.txt \
			$(LAYOUT) scripts/release_figures.tcl > $(FIGURES)/figures_$$mode.log 2>&1 \
			|| { tail -5 $(FIGURES)/figures_$$mode.log; exit 1; }; \
		cat $(FIGURES)/figures_$$mode.txt >> $(FIGURES)/figures.txt; \
		echo >> $(FIGURES)/figures.txt; \
	done
	cat $(FIGURES)/figures.txt

# The figures must fail when the last-IP registers are not found.
release-figures-test:
	mkdir -p $(FIGURES)
	! FIGURES_LAST_IP_NAMES=no_such_register FIGURES_DB=$(FINAL_DB) FIGURES_SPEF=$(FINAL_SPEF) \
		FIGURES_MODE_SDC=constraints/func.sdc FIGURES_OUT=$(FIGURES)/test_figures.txt \
		$(LAYOUT) scripts/release_figures.tcl > $(FIGURES)/test_figures.log 2>&1
	grep 'figures not found in mode func: last-IP loop: no register named' $(FIGURES)/test_figures.log
	echo "release_figures failed as expected without last-IP registers"
