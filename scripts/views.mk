# Views for the chip top

# Views for the chip top beside the GDS, netlist and parasitics: the abstract
# LEF, a timing model for each mode at each corner, each in a session of its
# own, and the pin order
VIEWS := build/views
VIEW_LIBS := $(foreach mode,func shift capture,$(foreach corner,ss ff,$(VIEWS)/nisqually_ptd_$(mode)_$(corner).lib))

$(VIEWS)/sdc/func.sdc: $(CONSTRAINTS)
	mkdir -p $(VIEWS)/sdc
	cp $(CONSTRAINTS) $(VIEWS)/sdc/
	sed -i '/set_driving_cell/d' $(VIEWS)/sdc/ports.sdc

$(VIEWS):
	mkdir -p $@

$(VIEWS)/nisqually_ptd.lef: $(FINAL_DB) flow/views.tcl | $(VIEWS)
	FLOW_OUT=$(VIEWS) FLOW_DB=$(FINAL_DB) VIEW_CORNER=ss VIEW_MODE=lef \
		$(LAYOUT) flow/views.tcl > $(VIEWS)/lef.log 2>&1 || { tail -5 $(VIEWS)/lef.log; exit 1; }

$(VIEWS)/nisqually_ptd_%.lib: $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl $(VIEWS)/sdc/func.sdc | $(VIEWS)
	stem=$*; FLOW_OUT=$(VIEWS) FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) VIEW_SDC_DIR=$(VIEWS)/sdc \
		VIEW_MODE=$${stem%_*} VIEW_CORNER=$${stem##*_} \
		$(LAYOUT) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -5 $(VIEWS)/$*.log; exit 1; }

handoff: $(VIEWS)/nisqually_ptd.lef $(VIEW_LIBS) $(FINAL_DEF)
	python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEWS)/nisqually_ptd.lef $(VIEW_LIBS)
	python3 scripts/pin_table.py $(FINAL_DEF) $(VIEWS)/pins.csv

# The view check must refuse a LEF that lacks a pin.
check-views-test: $(VIEWS)/nisqually_ptd.lef $(VIEWS)/nisqually_ptd_func_ss.lib $(FINAL_DEF) | $(LATE_LOGS)
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); \
		open(sys.argv[2],'w').write(re.sub(r'\n  PIN rec_valid\n.*?\n  END rec_valid', '', t, flags=re.S))" \
		$(VIEWS)/nisqually_ptd.lef $(VIEWS)/missing_pin.lef
	! python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEWS)/missing_pin.lef \
		$(VIEWS)/nisqually_ptd_func_ss.lib > $(LATE_LOGS)/check_views_test.log 2>&1
	grep -q 'lacks 1 pins: rec_valid' $(LATE_LOGS)/check_views_test.log
	echo "check_views refused the LEF without rec_valid"
