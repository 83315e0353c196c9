# nisqually_ptd: synthesis through routing, checks and sign-off
# The tools behind each step are named in tools/tools.mk.

include tools/tools.mk
.DEFAULT_GOAL := all

# The layout that a call builds and checks: release 1.1's (base), the release
# 1.2 ECO on it (eco1), the 1 GHz grade of release 2.0 (1ghz), which has a
# flow, constraints and sources of its own, release 2.3 (1ghz_lp), the grade
# with its macros' clocks gated, repaired and with the return window's ECO, or
# release 3.2 (40core), its 40-core derivative. The own checks, the views and
# the sign-off read the set's final layout and write under its own folder.
LAYOUT_SET ?= base
SOURCE_RTL := $(sort $(wildcard rtl/*.v))
GRADE := build/1ghz
GRADE_SRC := $(GRADE)/src
GRADE_CONFIG := signoff/nisqually_ptd_1ghz.toml
LOW_POWER := build/1ghz_lp
LOW_POWER_SRC := $(LOW_POWER)/src
LOW_POWER_BASE := $(LOW_POWER)/base_src
LOW_POWER_CONFIG := signoff/nisqually_ptd_1ghz_lp.toml
DERIVATIVE := build/40core
DERIVATIVE_SRC := $(DERIVATIVE)/src
DERIVATIVE_BASE := $(DERIVATIVE)/base_src
DERIVATIVE_CONFIG := signoff/nisqually_ptd_40core.toml
GRADE_FLOW_ENV := FLOORPLAN_DIE="186.516 187.650" FLOW_PIN_TABLE=grade_1ghz/pins_release_1_2.csv
ifeq ($(LAYOUT_SET),1ghz)
FLOW := $(GRADE)/flow
LATE := $(GRADE)/flow_cts
SIGNOFF_CONFIG := $(GRADE_CONFIG)
LIMITS := signoff/nisqually_ptd_1ghz.limits.toml
RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(SOURCE_RTL))
SOURCE_DEPS := $(GRADE_SRC)/applied
CONSTRAINT_DIR := constraints/1ghz
# The grade's own flow steps, and release 1.2's die and core
FLOW_ENV := FLOW_GRADE=flow/grade_1ghz.tcl $(GRADE_FLOW_ENV)
else ifeq ($(LAYOUT_SET),1ghz_lp)
FLOW := $(LOW_POWER)/flow
LATE := $(LOW_POWER)/flow_cts
SIGNOFF_CONFIG := $(LOW_POWER_CONFIG)
LIMITS := signoff/nisqually_ptd_1ghz_lp.limits.toml
RTL := $(patsubst rtl/%,$(LOW_POWER_BASE)/rtl/%,$(SOURCE_RTL))
SOURCE_DEPS := $(LOW_POWER_BASE)/rtl_applied
CONSTRAINT_DIR := constraints/1ghz_lp
# Release 2.0's steps with the macro clock gates' own, and release 1.2's die and core
FLOW_ENV := FLOW_GRADE=flow/grade_1ghz_lp.tcl $(GRADE_FLOW_ENV)
else ifeq ($(LAYOUT_SET),40core)
FLOW := $(DERIVATIVE)/flow
LATE := $(DERIVATIVE)/flow_cts
SIGNOFF_CONFIG := $(DERIVATIVE_CONFIG)
LIMITS := signoff/nisqually_ptd_40core.limits.toml
RTL := $(patsubst rtl/%,$(DERIVATIVE_BASE)/rtl/%,$(SOURCE_RTL))
SOURCE_DEPS := $(DERIVATIVE_BASE)/rtl_applied
CONSTRAINT_DIR := constraints/40core
# Release 2.1's steps with the derivative's own, on an outline of its own
FLOW_ENV := FLOW_GRADE=flow/derivative_40core.tcl FLOW_PIN_TABLE=grade_1ghz/pins_release_1_2.csv
else
FLOW := build/flow
LATE := build/flow_cts
SIGNOFF_CONFIG := signoff/nisqually_ptd.toml
LIMITS := signoff/nisqually_ptd.limits.toml
RTL := $(SOURCE_RTL)
SOURCE_DEPS := $(RTL)
CONSTRAINT_DIR := constraints
FLOW_ENV :=
endif
FLOW_SDC := $(CONSTRAINT_DIR)/nisqually_ptd.sdc
# Synthesis reads release 2.0's file for release 2.1, since it reads no file
# through a link, and release 2.1's links to release 2.0's. The macro gates'
# latency is for placement alone.
SYNTH_SDC := $(if $(filter 1ghz_lp,$(LAYOUT_SET)),constraints/1ghz/nisqually_ptd.sdc,$(FLOW_SDC))
# The derivative's synthesis reads its constraints through their links: the
# constraint folder is the design folder, below which an SDC may read.
SYNTH_ENV := $(if $(filter 40core,$(LAYOUT_SET)),DESIGN_DIR=$(CURDIR)/constraints)
MODE_SDC := $(CONSTRAINT_DIR)/func.sdc $(CONSTRAINT_DIR)/shift.sdc $(CONSTRAINT_DIR)/capture.sdc
CONSTRAINTS := $(wildcard $(CONSTRAINT_DIR)/*.sdc)
SETUP_SCRIPTS := flow/setup.tcl flow/libraries.tcl $(if $(FLOW_ENV),flow/grade_1ghz.tcl grade_1ghz/pins_release_1_2.csv) \
	$(if $(filter 1ghz_lp 40core,$(LAYOUT_SET)),flow/grade_1ghz_lp.tcl) \
	$(if $(filter 40core,$(LAYOUT_SET)),flow/derivative_40core.tcl)
FLOORPLAN_SCRIPTS := $(SETUP_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/tapcells.tcl \
	flow/occ_place.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(SETUP_SCRIPTS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl

SYNTH_NETLIST := $(FLOW)/1_synth.v
FLOORPLAN_DB := $(FLOW)/2_7_scan.odb
PLACED_DB := $(FLOW)/3_4_place.odb
PLACED_DEF := $(FLOW)/3_4_place.def
PLACED_NETLIST := $(FLOW)/3_place.v
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs

CTS_DB := $(LATE)/4_cts.odb
CTS_DEF := $(LATE)/4_cts.def
CTS_SDC := $(LATE)/4_cts.sdc
ROUTED_DB := $(LATE)/5_2_route.odb
ROUTED_DEF := $(LATE)/5_2_route.def
ROUTED_SPEF := $(LATE)/5_2_route.spef
BASE_DB := $(LATE)/6_1_eco.odb
BASE_DEF := $(LATE)/6_1_eco.def
BASE_SPEF := $(LATE)/6_1_eco.spef
BASE_NETLIST := $(LATE)/6_final.v
BASE_GDS := $(LATE)/6_final.gds
LATE_LOGS := $(LATE)/logs

# The final layout of each set
ifeq ($(LAYOUT_SET),base)
FINAL_DB := $(BASE_DB)
FINAL_DEF := $(BASE_DEF)
FINAL_SPEF := $(BASE_SPEF)
FINAL_NETLIST := $(BASE_NETLIST)
FINAL_GDS := $(BASE_GDS)
CHECKS_OUT := build
DESIGN_JSON := design.json
else ifeq ($(LAYOUT_SET),eco1)
FINAL_DB := build/eco1/7_eco.odb
FINAL_DEF := build/eco1/7_eco.def
FINAL_SPEF := build/eco1/7_eco.spef
FINAL_NETLIST := build/eco1/7_final.v
FINAL_GDS := build/eco1/7_final.gds
CHECKS_OUT := build/eco1
DESIGN_JSON := eco/design.json
else ifeq ($(LAYOUT_SET),1ghz)
FINAL_DB := $(BASE_DB)
FINAL_DEF := $(BASE_DEF)
FINAL_SPEF := $(BASE_SPEF)
FINAL_NETLIST := $(BASE_NETLIST)
FINAL_GDS := $(BASE_GDS)
CHECKS_OUT := $(GRADE)
DESIGN_JSON := grade_1ghz/design.json
# The OCC bench runs clk_core at the grade's period.
NETSIM_PLUSARGS := +core_period_ns=1.0
else ifeq ($(LAYOUT_SET),1ghz_lp)
# Two more ECO stages mend the clock-path slew that the one before left, and
# the return window's metal-only ECO makes release 2.3 of release 2.2.
FINAL_DB := $(LATE)/window/7_eco.odb
FINAL_DEF := $(LATE)/window/7_eco.def
FINAL_SPEF := $(LATE)/window/7_eco.spef
FINAL_NETLIST := $(LATE)/window/7_final.v
FINAL_GDS := $(LATE)/window/7_final.gds
CHECKS_OUT := $(LOW_POWER)
DESIGN_JSON := grade_1ghz_lp/design.json
NETSIM_PLUSARGS := +core_period_ns=1.0
else ifeq ($(LAYOUT_SET),40core)
FINAL_DB := $(LATE)/window/7_eco.odb
FINAL_DEF := $(LATE)/window/7_eco.def
FINAL_SPEF := $(LATE)/window/7_eco.spef
FINAL_NETLIST := $(LATE)/window/7_final.v
FINAL_GDS := $(LATE)/window/7_final.gds
CHECKS_OUT := $(DERIVATIVE)
DESIGN_JSON := derivative_40core/design.json
NETSIM_PLUSARGS := +core_period_ns=1.0
else
$(error LAYOUT_SET is base, eco1, 1ghz, 1ghz_lp or 40core, not $(LAYOUT_SET))
endif
include scripts/netlist_sims.mk

.PHONY: all ci picture synth floorplan place timing checks equivalence early check-floorplan \
        check-floorplan-test ci-flow signoff signoff-layout clean cts route clock-report gds check-final check-cells-test handoff eco check-views-test \
        check-spares check-spares-test check-spares-eco-test drc-seeds drc-windows-test

all: place

$(FLOW) $(REPORTS) $(LOGS) $(LATE_LOGS):
	mkdir -p $@

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SOURCE_DEPS) $(CONSTRAINTS) tools/synth.tcl | $(FLOW) $(REPORTS) $(LOGS)
	$(SYNTH_ENV) $(SYNTHESIZE) $@ $(REPORTS) $(FLOW)/synth_stages $(SYNTH_SDC) $(RTL) > $(LOGS)/1_synth.log 2>&1 \
		|| { tail -20 $(LOGS)/1_synth.log; exit 1; }

# Floorplan: die, macros, pins, taps, grid, scan flops
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) | $(LOGS)
	$(FLOW_ENV) FLOW_OUT=$(FLOW) FLOW_NETLIST=$(SYNTH_NETLIST) \
		$(LAYOUT) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
		|| { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

# Placement: global placement, spare cells, scan chains, repair, detailed placement
place: $(PLACED_DB)

$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOORPLAN_DB) $(CONSTRAINTS) $(PLACE_SCRIPTS) | $(LOGS)
	$(FLOW_ENV) FLOW_OUT=$(FLOW) FLOW_DB=$(FLOORPLAN_DB) FLOW_SDC=$(FLOW_SDC) \
		$(LAYOUT) flow/place.tcl > $(LOGS)/3_place.log 2>&1 \
		|| { tail -20 $(LOGS)/3_place.log; exit 1; }

# Clock trees, post-tree repair and detailed placement
cts: $(CTS_DB)

$(CTS_DB) $(CTS_DEF) $(CTS_SDC) &: $(PLACED_DB) $(CONSTRAINTS) flow/cts.tcl flow/scan_reorder.tcl $(SETUP_SCRIPTS) | $(LATE_LOGS)
	$(FLOW_ENV) FLOW_OUT=$(LATE) FLOW_DB=$(PLACED_DB) FLOW_SDC=$(FLOW_SDC) \
		$(LAYOUT) flow/cts.tcl > $(LATE_LOGS)/4_cts.log 2>&1 \
		|| { tail -20 $(LATE_LOGS)/4_cts.log; exit 1; }
	grep '^cts:' $(LATE_LOGS)/4_cts.log | tail -8

# Global route, hold repair on its wires, detailed route and fill
route: $(ROUTED_DB)

$(ROUTED_DB) $(ROUTED_DEF) $(ROUTED_SPEF) &: $(CTS_DB) $(CTS_SDC) flow/route.tcl $(SETUP_SCRIPTS) | $(LATE_LOGS)
	$(FLOW_ENV) FLOW_OUT=$(LATE) FLOW_DB=$(CTS_DB) FLOW_SDC=$(CTS_SDC) \
		$(LAYOUT) flow/route.tcl > $(LATE_LOGS)/5_route.log 2>&1 \
		|| { grep '^route:' $(LATE_LOGS)/5_route.log; tail -5 $(LATE_LOGS)/5_route.log; exit 1; }
	grep '^route:' $(LATE_LOGS)/5_route.log

# ECO on the routed layout: the last hold ends, on its extracted wires
eco: $(BASE_DB)

$(BASE_DB) $(BASE_DEF) $(BASE_SPEF) $(BASE_NETLIST) &: $(ROUTED_DB) $(ROUTED_SPEF) $(CTS_SDC) flow/eco.tcl $(SETUP_SCRIPTS) | $(LATE_LOGS)
	$(FLOW_ENV) FLOW_OUT=$(LATE) FLOW_DB=$(ROUTED_DB) FLOW_SDC=$(CTS_SDC) FLOW_SPEF=$(ROUTED_SPEF) \
		$(LAYOUT) flow/eco.tcl > $(LATE_LOGS)/6_eco.log 2>&1 \
		|| { grep '^eco:' $(LATE_LOGS)/6_eco.log; tail -5 $(LATE_LOGS)/6_eco.log; exit 1; }
	grep '^eco:' $(LATE_LOGS)/6_eco.log

# GDS: the kit's cell layouts merged under the final DEF
gds: $(BASE_GDS)

$(BASE_GDS): $(BASE_DEF) scripts/stream_gds.sh | $(LATE_LOGS)
	scripts/stream_gds.sh $(BASE_DEF) $@ > $(LATE_LOGS)/6_gds.log 2>&1 \
		|| { tail -20 $(LATE_LOGS)/6_gds.log; exit 1; }
	grep -E '^\[(ERROR|WARNING)\]' $(LATE_LOGS)/6_gds.log | sort | uniq -c | head -5 || true

# Floorplan, scan, layer and cell targets of the routed layout
check-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOW)/2_1_floorplan.def --placed $(FINAL_DEF) \
		--flow flow/route.tcl --limits $(LIMITS)

# Spare cells of the final layout against the plan that placement wrote
SPARE_PLAN := $(FLOW)/spare_plan.csv
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram_256x64.lef \
	$(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeregfile_128x64.lef
SPARES_USED := $(if $(filter eco1,$(LAYOUT_SET)),build/eco1/spares_used.csv)
check_spares = python3 scripts/check_spares.py --plan $(SPARE_PLAN) --flow flow/spares.tcl --lef $(SPARE_LEFS) \
	$(if $(SPARES_USED),--used $(SPARES_USED)) --def

check-spares: $(FINAL_DEF)
	$(check_spares) $(FINAL_DEF)

# The spare check must refuse a layout without one cluster, with a spare moved
# or unfixed, and with a spare input off its tie cell.
SPARES_TEST := $(CHECKS_OUT)/spares_test
check-spares-test: $(FINAL_DEF)
	mkdir -p $(SPARES_TEST)
	grep -v -- '- spare_x14_y10_' $(FINAL_DEF) > $(SPARES_TEST)/missing.def
	! $(check_spares) $(SPARES_TEST)/missing.def > $(SPARES_TEST)/missing.log 2>&1
	grep -q 'spare_x14_y10_inv is missing' $(SPARES_TEST)/missing.log
	sed -E '/- spare_x14_y10_nand2 /s/\( ([0-9]+) /( 1\1 /' $(FINAL_DEF) > $(SPARES_TEST)/moved.def
	! $(check_spares) $(SPARES_TEST)/moved.def > $(SPARES_TEST)/moved.log 2>&1
	grep -q 'spare_x14_y10_nand2 stands at' $(SPARES_TEST)/moved.log
	sed -E '/- spare_x14_y10_nor2 /s/FIXED/PLACED/' $(FINAL_DEF) > $(SPARES_TEST)/unfixed.def
	! $(check_spares) $(SPARES_TEST)/unfixed.def > $(SPARES_TEST)/unfixed.log 2>&1
	grep -q 'spare_x14_y10_nor2 is PLACED, not FIXED' $(SPARES_TEST)/unfixed.log
	sed -E 's/\( spare_x14_y10_aoi21 B \)//' $(FINAL_DEF) > $(SPARES_TEST)/untied.def
	! $(check_spares) $(SPARES_TEST)/untied.def > $(SPARES_TEST)/untied.log 2>&1
	grep -q 'spare_x14_y10_aoi21/B is on None, not tied' $(SPARES_TEST)/untied.log
	echo "check_spares refused the missing cluster, the moved and the unfixed spare and the untied input"

# Timing of the placed design in the layout's constraints and in each mode
timing: $(PLACED_DB) | $(LOGS)
	for sdc in $(FLOW_SDC) $(MODE_SDC); do \
		mode=$$(basename $$sdc .sdc); \
		FLOW_OUT=$(FLOW) FLOW_DB=$(PLACED_DB) FLOW_MODE_SDC=$$sdc \
			$(LAYOUT) flow/timing.tcl > $(LOGS)/timing_$$mode.log 2>&1 \
			|| { tail -5 $(LOGS)/timing_$$mode.log; exit 1; }; \
		head -6 $(REPORTS)/timing_$$mode.txt; \
	done

# Legal macros and connected supplies
checks: $(PLACED_DB) | $(LOGS)
	FLOW_OUT=$(FLOW) FLOW_DB=$(PLACED_DB) $(LAYOUT) flow/checks.tcl > $(LOGS)/checks.log 2>&1 \
		|| { grep 'checks:' $(LOGS)/checks.log; exit 1; }
	grep 'checks:' $(LOGS)/checks.log

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOW)/2_1_floorplan.def --placed $(PLACED_DEF) \
		--flow flow/place.tcl --limits $(LIMITS)

# The checker must refuse a floorplan with a flipped macro, and one with the
# banked output buffer that has a macro flipped and another off its stack.
check-floorplan-test: | $(LOGS)
	! python3 scripts/check_floorplan.py --placed tests/cases/floorplan_flipped_macro.def --checks macros \
		> $(LOGS)/check_floorplan_test.log 2>&1
	grep -q 'u_formatter.u_out_ram1.u_macro is FN' $(LOGS)/check_floorplan_test.log
	echo "check_floorplan refused the flipped macro"
	! python3 scripts/check_floorplan.py --placed tests/cases/floorplan_banked_buffer.def --checks macros \
		> $(LOGS)/check_floorplan_banked_test.log 2>&1
	grep -q 'u_formatter.u_out_bank1_ram1.u_macro is FS' $(LOGS)/check_floorplan_banked_test.log
	grep -q 'u_formatter.u_out_bank1_ram2.u_macro is not beside the centre line' $(LOGS)/check_floorplan_banked_test.log
	echo "check_floorplan refused the banked buffer with a flipped macro and one off its stack"

# The cell check must refuse a layout made of SLVT cells only.
check-cells-test: $(PLACED_DEF) | $(LOGS)
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(PLACED_DEF) > $(FLOW)/slvt_only.def
	! python3 scripts/check_floorplan.py --placed $(FLOW)/slvt_only.def --checks cells \
		> $(LOGS)/check_cells_test.log 2>&1
	grep -q 'SLVT share is 100.0%' $(LOGS)/check_cells_test.log
	echo "check_floorplan refused the SLVT-only layout"

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACED_NETLIST)
	$(PROVE_EQUIVALENCE) $(abspath $(CHECKS_OUT))/equivalence $(PLACED_NETLIST) $(FLOW)/synth_stages $(RTL)

# Constraints and taps of the placed design, before routing
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CHECKS_OUT)/signoff_early -j 8

# What CI runs on every landing
ci:
	scripts/ci.sh

# The flow through placement, held to its checks
ci-flow: place timing checks check-floorplan check-floorplan-test check-cells-test early

# Release 1.2's patched sources and its ECO on the release 1.1 layout
include scripts/metal_eco.mk
include scripts/eco.mk

# Release 2.0's 1 GHz grade: its sources and the checks of its own
include scripts/grade.mk

# Release 2.1: the grade with its macros' clocks gated
include scripts/low_power.mk

# Release 3.0: the 40-core derivative
include scripts/derivative.mk

# Releases 2.3 and 3.2: the return window's ECO
include scripts/window.mk

# Every check on the final layout: the project's own checks, then the sign-off command
OWN_CHECKS := check-final check-spares clock-report scan-enable-report scan-chains scan-sim occ-sim occ-sim-sdf reset-x-sim \
	handoff compare-views hold-report release-figures
# SIGNOFF_ARGS passes options to the sign-off command, such as --record.
SIGNOFF_ARGS ?=
# SIGNOFF_SETS picks the layouts, each with its own checks and its own
# sign-off configuration: release 1.1's, the release 1.2 ECO on it, the
# 1 GHz grade of release 2.0, release 2.3 and the 40-core derivative of
# release 3.2, in that order.
SIGNOFF_SETS ?= base eco1 1ghz 1ghz_lp 40core
signoff:
	status=0; \
	for set in $(SIGNOFF_SETS); do \
		$(MAKE) --no-print-directory signoff-set LAYOUT_SET=$$set || status=1; \
	done; \
	exit $$status

# What each set's sign-off reads, built first. The frozen check of either
# grade and its abstract's comparison read release 1.2's final layout and
# abstract, which a call of its own builds.
ifeq ($(LAYOUT_SET),1ghz)
SET_FILES := $(GRADE_SRC)/applied $(SYNTH_NETLIST) $(BASE_DEF) $(BASE_NETLIST) $(BASE_GDS)
SET_CONFIG := $(GRADE_CONFIG)
SET_CHECKS := $(OWN_CHECKS) $(GRADE_OWN_CHECKS)
else ifeq ($(LAYOUT_SET),1ghz_lp)
SET_FILES := $(LOW_POWER_SRC)/applied $(WINDOW_SYNTH) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
SET_CONFIG := $(LOW_POWER_CONFIG)
SET_CHECKS := $(OWN_CHECKS) $(LOW_POWER_OWN_CHECKS) $(WINDOW_OWN_CHECKS)
else ifeq ($(LAYOUT_SET),40core)
SET_FILES := $(DERIVATIVE_SRC)/applied $(WINDOW_SYNTH) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
SET_CONFIG := $(DERIVATIVE_CONFIG)
SET_CHECKS := $(OWN_CHECKS) $(DERIVATIVE_OWN_CHECKS) $(WINDOW_OWN_CHECKS)
else ifeq ($(LAYOUT_SET),eco1)
SET_FILES := $(BASE_DEF) $(BASE_NETLIST) $(BASE_GDS) $(ECO_SRC)/applied $(ECO_SYNTH) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS)
SET_CONFIG := $(ECO_CONFIG)
SET_CHECKS := $(OWN_CHECKS) $(ECO_OWN_CHECKS)
else
SET_FILES := $(BASE_DEF) $(BASE_NETLIST) $(BASE_GDS)
SET_CONFIG := $(SIGNOFF_CONFIG)
SET_CHECKS := $(OWN_CHECKS)
endif

signoff-set: $(SET_FILES)
	$(if $(filter 1ghz 1ghz_lp,$(LAYOUT_SET)),$(MAKE) --no-print-directory LAYOUT_SET=eco1 eco-layout build/eco1/views/nisqually_ptd.lef)
	$(if $(filter 40core,$(LAYOUT_SET)),$(MAKE) --no-print-directory LAYOUT_SET=1ghz_lp low-power-layout)
	$(MAKE) --no-print-directory signoff-layout SIGNOFF_LAYOUT_CONFIG=$(SET_CONFIG) SIGNOFF_LAYOUT_CHECKS="$(SET_CHECKS)"

signoff-layout:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" LAYOUT_SET=$(LAYOUT_SET) CHECKS_OUT=$(CHECKS_OUT) FINAL_DEF=$(FINAL_DEF) \
		FINAL_SPEF=$(FINAL_SPEF) scripts/signoff.sh $(SIGNOFF_LAYOUT_CONFIG) $(SIGNOFF_LAYOUT_CHECKS)

# DRC of the final layout on further draws of the die's windows, a run each,
# and the windows that the draws and the sign-off's own run cover
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_JOBS ?= 8
DIE_UM = $(if $(filter 40core,$(LAYOUT_SET)),$(DERIVATIVE_DIE_UM),186.516 187.650)
DRC_CONFIG := $(if $(filter eco1,$(LAYOUT_SET)),$(ECO_CONFIG),$(SIGNOFF_CONFIG))
DRC_RUN := build/signoff/$(basename $(notdir $(DRC_CONFIG)))
drc-seeds: $(FINAL_DEF) $(FINAL_GDS)
	failed=0; \
	for seed in $(DRC_SEEDS); do \
		signoff run $(DRC_CONFIG) --only drc --seed $$seed --out $(CHECKS_OUT)/drc_seed_$$seed -j $(DRC_JOBS) \
			> $(CHECKS_OUT)/drc_seed_$$seed.log 2>&1 || failed=1; \
		echo "seed $$seed: $$(tail -1 $(CHECKS_OUT)/drc_seed_$$seed.log)"; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py $(wildcard $(DRC_RUN)) \
		$(foreach seed,$(DRC_SEEDS),$(CHECKS_OUT)/drc_seed_$(seed)) --die $(DIE_UM) \
		--table $(CHECKS_OUT)/drc_windows.csv \
		--macros $(FINAL_DEF) $(filter-out %_1x_220121a.lef,$(SPARE_LEFS)) || failed=1; \
	exit $$failed

# The window list must refuse a run that left no window GDS.
drc-windows-test:
	mkdir -p build/drc_windows_test/drc
	! $(PYTHON_EXE) scripts/drc_windows.py build/drc_windows_test --die $(DIE_UM) > build/drc_windows_test.log 2>&1
	grep -q 'FAIL, no window GDS' build/drc_windows_test.log
	echo "drc_windows refused the run without window GDS"

clean:
	rm -rf $(FLOW) build/equivalence build/signoff_early

# Small layout picture of the routed design: drawn large enough that the cells show, then reduced
# With LAYOUT_SET=eco1 the ECO's used spares and new nets get a colour of their own.
PICTURE_NAME := $(if $(filter eco1,$(LAYOUT_SET)),layout_release_1_2,$(if $(filter 1ghz,$(LAYOUT_SET)),layout_release_2_0,$(if \
	$(filter 1ghz_lp,$(LAYOUT_SET)),layout_release_2_3,$(if $(filter 40core,$(LAYOUT_SET)),layout_release_3_2,layout_route))))
picture: $(FINAL_DEF)
	mkdir -p $(CHECKS_OUT)/picture
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PICTURE=$(realpath $(CHECKS_OUT))/picture/$(PICTURE_NAME).png \
		$(if $(filter 1ghz,$(LAYOUT_SET)),LAYOUT_HIGHLIGHT="u_pass_through.stage*") \
		$(if $(filter 40core,$(LAYOUT_SET)),LAYOUT_HIGHLIGHT="u_formatter*u_out_bank*u_macro" LAYOUT_HIGHLIGHT_BLOCKAGE=1) \
		$(if $(filter 1ghz_lp,$(LAYOUT_SET)),LAYOUT_HIGHLIGHT="u_formatter*u_out_bank*u_macro") \
		$(if $(SPARES_USED),LAYOUT_USED_SPARES=$(SPARES_USED) LAYOUT_DETAIL_AREA="5 85 95 125" \
		LAYOUT_DETAIL_PICTURE=$(realpath $(CHECKS_OUT))/picture/$(PICTURE_NAME)_detail.png) \
		$(DRAW) scripts/draw_layout.tcl \
		> $(CHECKS_OUT)/picture/picture.log 2>&1 || { tail -5 $(CHECKS_OUT)/picture/picture.log; exit 1; }
	convert $(CHECKS_OUT)/picture/$(PICTURE_NAME).png -resize 480x -colors 16 runs/$(PICTURE_NAME).png
	$(if $(SPARES_USED),convert $(CHECKS_OUT)/picture/$(PICTURE_NAME)_detail.png -resize 640x -colors 32 \
		runs/$(PICTURE_NAME)_detail.png)

# Rules that read the layout's file names above
include scripts/views.mk
include scripts/clock_checks.mk
include scripts/hold_report.mk
include scripts/release_figures.mk
include scripts/mutant_proof.mk
include scripts/proofs.mk
include scripts/power_report.mk
include scripts/wrapper_proofs.mk
include scripts/derivative_bench.mk
