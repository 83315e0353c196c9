# Views for the chip top

# Every view comes from the final layout. Timing models are written one mode
# and one corner a session, the SDCs with both corners loaded.
VIEWS := $(CHECKS_OUT)/views
VIEWS_TEST := $(CHECKS_OUT)/views_test
VIEW_MODES := func shift capture
VIEW_CORNERS := ss ff
VIEW_STEMS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS := $(foreach stem,$(VIEW_STEMS),$(VIEWS)/nisqually_ptd_$(stem).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/nisqually_ptd_$(mode).sdc)
VIEW_GDS := $(VIEWS)/nisqually_ptd.gds
VIEW_NETLIST := $(VIEWS)/nisqually_ptd.v
VIEW_SPEF := $(VIEWS)/nisqually_ptd_nominal.spef
VIEW_OCC := $(VIEWS)/occ_programming.csv
VIEW_PINS := $(VIEWS)/pins.csv

.PHONY: compare-views compare-views-test

$(VIEWS) $(VIEWS)/compare $(VIEWS_TEST):
	mkdir -p $@

# Constraints for the models: a copy without the input driving cell
$(VIEWS)/sdc/func.sdc: $(CONSTRAINTS)
	mkdir -p $(VIEWS)/sdc
	cp $(CONSTRAINTS) $(VIEWS)/sdc/
	sed -i '/set_driving_cell/d' $(VIEWS)/sdc/ports.sdc

$(VIEWS)/nisqually_ptd.lef: $(FINAL_DB) flow/views.tcl flow/libraries.tcl | $(VIEWS)
	FLOW_OUT=$(VIEWS) FLOW_DB=$(FINAL_DB) VIEW_KIND=lef VIEW_CORNER=ss \
		$(LAYOUT) flow/views.tcl > $(VIEWS)/lef.log 2>&1 || { tail -5 $(VIEWS)/lef.log; exit 1; }

$(VIEWS)/nisqually_ptd_%.lib: $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl flow/libraries.tcl $(VIEWS)/sdc/func.sdc | $(VIEWS)
	stem=$*; FLOW_OUT=$(VIEWS) FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) VIEW_SDC_DIR=$(VIEWS)/sdc \
		VIEW_KIND=model VIEW_MODE=$${stem%_*} VIEW_CORNER=$${stem##*_} \
		$(LAYOUT) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -5 $(VIEWS)/$*.log; exit 1; }

# Mode SDCs that stand alone, each read back in a fresh session
$(VIEWS)/nisqually_ptd_%.sdc: $(FINAL_DB) $(FINAL_SPEF) $(CONSTRAINTS) flow/views.tcl $(SETUP_SCRIPTS) \
		scripts/handoff_sdc.tcl | $(VIEWS)
	FLOW_OUT=$(VIEWS) FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) VIEW_KIND=sdc VIEW_MODE=$* \
		VIEW_MODE_SDC=$(CONSTRAINT_DIR)/$*.sdc \
		$(LAYOUT) flow/views.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -5 $(VIEWS)/sdc_$*.log; exit 1; }
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) HANDOFF_SDC=$@ HANDOFF_MODE=$* \
		$(LAYOUT) scripts/handoff_sdc.tcl > $(VIEWS)/sdc_$*_read.log 2>&1 \
		|| { tail -5 $(VIEWS)/sdc_$*_read.log; rm -f $@; exit 1; }

# Copies of the final layout's files
$(VIEW_GDS): $(FINAL_GDS) | $(VIEWS)
	cp $< $@

$(VIEW_NETLIST): $(FINAL_NETLIST) | $(VIEWS)
	cp $< $@

# The kit has one set of extraction rules, so there is one SPEF.
$(VIEW_SPEF): $(FINAL_SPEF) | $(VIEWS)
	cp $< $@

$(VIEW_PINS): $(FINAL_DEF) scripts/pin_table.py | $(VIEWS)
	python3 scripts/pin_table.py $(FINAL_DEF) $@

# OCC programming bits at their places in the chains of the final netlist, from
# a chain trace of its own, since the chains are reordered with each layout
VIEW_CHAINS := $(VIEWS)/netsim/chains.json

$(VIEW_CHAINS): $(FINAL_NETLIST) scripts/scan_chains.py
	$(MAKE) --no-print-directory scan-chains NETSIM=$(VIEWS)/netsim

$(VIEW_OCC): $(VIEW_CHAINS) scripts/occ_table.py | $(VIEWS)
	python3 scripts/occ_table.py $(VIEW_CHAINS) $@ --netlist $(FINAL_NETLIST)

# Spare cells that a later metal-only fix starts from
VIEW_SPARES := $(VIEWS)/spare_cells.csv

$(VIEW_SPARES): $(FINAL_DEF) $(SPARE_PLAN) scripts/check_spares.py flow/spares.tcl | $(VIEWS)
	$(check_spares) $(FINAL_DEF) --list $@

VIEW_SET := $(VIEW_GDS) $(VIEWS)/nisqually_ptd.lef $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_LIBS) $(VIEW_SDCS) \
	$(VIEW_PINS) $(VIEW_OCC) $(VIEW_SPARES)

handoff: $(VIEW_SET) $(FINAL_DEF)
	python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEWS)/nisqually_ptd.lef --gds $(VIEW_GDS) \
		--netlist $(VIEW_NETLIST) --spef $(VIEW_SPEF) --extra $(VIEW_PINS) $(VIEW_OCC) $(VIEW_SPARES) \
		--sdc $(foreach mode,$(VIEW_MODES),$(VIEWS)/nisqually_ptd_$(mode).sdc:$(VIEWS)/sdc_$(mode).log:$(VIEWS)/sdc_$(mode)_read.log) \
		--manifest $(VIEWS)/MANIFEST.csv $(VIEW_LIBS)

# The view check must refuse a LEF that lacks a pin, an SDC that sources a file
# and one that names a pin that the layout lacks.
check-views-test: $(VIEWS)/nisqually_ptd.lef $(VIEWS)/nisqually_ptd_func_ss.lib $(VIEWS)/nisqually_ptd_func.sdc \
		$(FINAL_DEF) | $(VIEWS_TEST)
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
		open(sys.argv[2],'w').write(re.sub(r'\n  PIN rec_valid\n.*?\n  END rec_valid', '', t, flags=re.S))" \
		$(VIEWS)/nisqually_ptd.lef $(VIEWS_TEST)/missing_pin.lef
	! python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEWS_TEST)/missing_pin.lef \
		$(VIEWS)/nisqually_ptd_func_ss.lib > $(VIEWS_TEST)/check_views_test.log 2>&1
	grep -q 'lacks 1 pins: rec_valid' $(VIEWS_TEST)/check_views_test.log
	echo "check_views refused the LEF without rec_valid"
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS)/nisqually_ptd_func.sdc; } > $(VIEWS_TEST)/sourcing_func.sdc
	{ cat $(VIEWS)/nisqually_ptd_func.sdc; echo 'set_false_path -to [get_pins {u_no_such_cell/D}]'; } \
		> $(VIEWS_TEST)/unmatched_func.sdc
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) HANDOFF_SDC=$(VIEWS_TEST)/unmatched_func.sdc HANDOFF_MODE=func \
		$(LAYOUT) scripts/handoff_sdc.tcl > $(VIEWS_TEST)/unmatched_read.log 2>&1
	! python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEWS)/nisqually_ptd.lef \
		$(VIEWS)/nisqually_ptd_func_ss.lib \
		--sdc $(VIEWS_TEST)/sourcing_func.sdc:$(VIEWS)/sdc_func.log:$(VIEWS)/sdc_func_read.log \
		$(VIEWS_TEST)/unmatched_func.sdc:$(VIEWS)/sdc_func.log:$(VIEWS_TEST)/unmatched_read.log \
		> $(VIEWS_TEST)/check_sdc_test.log 2>&1
	grep -q 'sourcing_func.sdc sources another file' $(VIEWS_TEST)/check_sdc_test.log
	grep -q "unmatched_func.sdc read back with: .*u_no_such_cell/D' not found" $(VIEWS_TEST)/check_sdc_test.log
	echo "check_views refused the SDC that sources a file and the one with an unknown pin"

# Timing models against the block
# Each model's arcs against the port timing of the final layout in the same
# mode and corner. The tolerance is derived in the integration notes.
$(VIEWS)/compare/%.txt: $(FINAL_DB) $(FINAL_SPEF) $(CONSTRAINTS) scripts/compare_views.tcl flow/libraries.tcl | $(VIEWS)/compare
	stem=$*; FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) COMPARE_MODE=$${stem%_*} COMPARE_CORNER=$${stem##*_} \
		COMPARE_SDC=$(CONSTRAINT_DIR)/$${stem%_*}.sdc COMPARE_OUT=$@.new \
		$(LAYOUT) scripts/compare_views.tcl > $(VIEWS)/compare/$*.log 2>&1 \
		|| { tail -5 $(VIEWS)/compare/$*.log; exit 1; }
	mv $@.new $@

compare-views: $(VIEW_LIBS) $(VIEW_SDCS) $(foreach stem,$(VIEW_STEMS),$(VIEWS)/compare/$(stem).txt)
	python3 scripts/compare_views.py --out $(VIEWS)/compare.txt \
		$(foreach stem,$(VIEW_STEMS),$(stem):$(VIEWS)/nisqually_ptd_$(stem).lib:$(VIEWS)/compare/$(stem).txt:$(VIEWS)/nisqually_ptd_$(firstword $(subst _, ,$(stem))).sdc)

# The comparison must refuse a model with 30 ps added to the setup table of one input.
compare-views-test: $(VIEWS)/nisqually_ptd_func_ss.lib $(VIEWS)/compare/func_ss.txt $(VIEWS)/nisqually_ptd_func.sdc \
		| $(VIEWS_TEST)
	python3 scripts/damage_model.py $(VIEWS)/nisqually_ptd_func_ss.lib $(VIEWS_TEST)/nisqually_ptd_func_ss.lib \
		--pin 'rx_data[5]' --type setup_rising --add 30
	! python3 scripts/compare_views.py --out $(VIEWS_TEST)/compare.txt \
		func_ss:$(VIEWS_TEST)/nisqually_ptd_func_ss.lib:$(VIEWS)/compare/func_ss.txt:$(VIEWS)/nisqually_ptd_func.sdc \
		> $(VIEWS_TEST)/compare_views_test.log 2>&1
	grep -q 'FAIL func_ss: rx_data\[5\]: setup' $(VIEWS_TEST)/compare_views_test.log
	echo "compare_views refused the model with rx_data[5] setup 30 ps late"
