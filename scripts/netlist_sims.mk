# Scan chain check and simulations of the gate netlist
# SIMULATE runs one bench of tb/gate/ in the simulator: bench, netlist or "rtl", build folder, plusargs.
# Given --sdf FILE and --delays min|max first, it runs with the delays of a layout.

SIM_NETLIST ?= $(FINAL_NETLIST)
SIMULATE ?= tools/netlist_sim.sh
NETSIM ?= $(CHECKS_OUT)/netsim
NETSIM_SEED ?= 1
NETSIM_TABLE := $(NETSIM)/chains.txt
NETSIM_FAULTS := $(NETSIM)/faults
NETSIM_SDF ?= $(CHECKS_OUT)/netsim_sdf
# Plusargs added to every OCC run, such as +core_period_ns=1.0 for the 1 GHz grade
NETSIM_PLUSARGS ?=

.PHONY: scan-chains scan-sim occ-sim occ-sim-ss occ-sim-ff occ-sim-sdf reset-x-sim netlist-sims-test reset-x-gates-test
.NOTPARALLEL: netlist-sims-test occ-sim-sdf

# Result lines of a log, then the verdict of the command that wrote it
# $(call netsim_verdict,NAME,LOG,LINES)
netsim_verdict = status=$$?; grep -E '$(3)' $(2) | tail -n 40; \
	if [ $$status -eq 0 ]; then echo "$(1): PASS (log $(2))"; else echo "$(1): FAIL (log $(2))"; exit 1; fi

# A broken copy that must fail with a given message
# $(call netsim_refused,NAME,LOG,MESSAGE,COMMAND)
netsim_refused = if $(4) > $(2) 2>&1; then echo "$(1): FAIL, its broken copy passed (log $(2))"; exit 1; fi; \
	grep -m1 -E '$(3)' $(2) || { echo "$(1): FAIL, the broken copy failed without '$(3)' (log $(2))"; exit 1; }; \
	echo "$(1): refused its broken copy as expected"

$(NETSIM) $(NETSIM_FAULTS) $(NETSIM_SDF):
	mkdir -p $@

# Chains of the netlist, and the table that the benches read
scan-chains: | $(NETSIM)
	@python3 scripts/scan_chains.py $(SIM_NETLIST) --table $(NETSIM_TABLE).new --json $(NETSIM)/chains.json \
		> $(NETSIM)/scan_chains.log 2>&1; \
	$(call netsim_verdict,scan-chains,$(NETSIM)/scan_chains.log,^scan_chains:|^chain ); \
	mv $(NETSIM_TABLE).new $(NETSIM_TABLE)

# Shift through every chain with the functional clocks running
scan-sim: scan-chains
	@$(SIMULATE) scan_shift_tb $(SIM_NETLIST) $(NETSIM)/scan_sim +chains=$(NETSIM_TABLE) +seed=$(NETSIM_SEED) \
		> $(NETSIM)/scan_sim.log 2>&1; \
	$(call netsim_verdict,scan-sim,$(NETSIM)/scan_sim.log,^chain |^scan_shift:)

# Capture pulses of both OCCs for every count
occ-sim: scan-chains
	@$(SIMULATE) occ_tb $(SIM_NETLIST) $(NETSIM)/occ_sim +chains=$(NETSIM_TABLE) +seed=$(NETSIM_SEED) \
		$(NETSIM_PLUSARGS) > $(NETSIM)/occ_sim.log 2>&1; \
	$(call netsim_verdict,occ-sim,$(NETSIM)/occ_sim.log,^occ:)

# Capture pulses with the delays of the final layout, at one corner
# The timer writes the corner's delay file from the final database, its
# parasitics and the layout's constraints, and the simulator takes the late
# values at SS and the early ones at FF. Timing-check violations are listed,
# and only the first flop of an OCC window synchronizer may have them, since
# scan_en reaches it without a clock relation.
# $(call occ_sim_timed,CORNER,min|max)
occ_window_sync := ^u_occ_[a-z]+\.window_sync\.stage1
occ_sim_timed = rm -f $(NETSIM_SDF)/nisqually_ptd_$(1).sdf; \
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) FLOW_SDC=$(CTS_SDC) SDF_CORNER=$(1) \
		SDF_FILE=$(NETSIM_SDF)/nisqually_ptd_$(1).sdf $(LAYOUT) scripts/write_sdf.tcl \
		> $(NETSIM_SDF)/write_sdf_$(1).log 2>&1 && [ -s $(NETSIM_SDF)/nisqually_ptd_$(1).sdf ] \
		|| { tail -n 5 $(NETSIM_SDF)/write_sdf_$(1).log; echo "occ-sim-$(1): FAIL, no delay file"; exit 1; }; \
	$(SIMULATE) --sdf $(NETSIM_SDF)/nisqually_ptd_$(1).sdf --delays $(2) --expected-checks '$(occ_window_sync)' \
		occ_tb $(SIM_NETLIST) $(NETSIM_SDF)/occ_sim_$(1) +chains=$(NETSIM_TABLE) +seed=$(NETSIM_SEED) +timed \
		$(NETSIM_PLUSARGS) > $(NETSIM_SDF)/occ_sim_$(1).log 2>&1; \
	$(call netsim_verdict,occ-sim-$(1),$(NETSIM_SDF)/occ_sim_$(1).log,^occ:|^timing check)

occ-sim-ss: scan-chains | $(NETSIM_SDF)
	@$(call occ_sim_timed,ss,max)

occ-sim-ff: scan-chains | $(NETSIM_SDF)
	@$(call occ_sim_timed,ff,min)

occ-sim-sdf: occ-sim-ss occ-sim-ff

# Releases 2.1 and 3.0 have a clock gate in front of each macro clock pin, so their reset
# run also checks every gate's ENA and SE and every macro clock pin. The bench
# reads their names from an include that RESET_X_GATES writes into the run's
# folder, for the RTL or for the netlist. Both sets now have the banked output
# buffer: 24 gates, and 26 with the derivative's two more return stacks.
ifeq ($(LAYOUT_SET),1ghz_lp)
RESET_X_GATES := scripts/reset_x_gates.py --banked-output-buffer
else ifeq ($(LAYOUT_SET),40core)
RESET_X_GATES := scripts/reset_x_gates.py --stack-rams 5 --banked-output-buffer
endif

# Reset run of the RTL or a netlist, with the gate list where the release has one
# $(call reset_x_run,NETLIST|rtl,FOLDER[,DESIGN_JSON])
reset_x_run = $(if $(RESET_X_GATES),python3 $(RESET_X_GATES) list $(1) $(2)/macro_clock_gates.svh && ) \
	$(if $(3),DESIGN_JSON=$(3) )$(SIMULATE) $(if $(RESET_X_GATES),--define MACRO_CLOCK_GATES --incdir $(2)) reset_x_tb $(1) $(2)

# Control outputs known after reset, on the RTL and on the netlist
reset-x-sim: | $(NETSIM)
	@{ $(call reset_x_run,rtl,$(NETSIM)/reset_x_rtl,$(DESIGN_JSON)); } > $(NETSIM)/reset_x_rtl.log 2>&1; \
	$(call netsim_verdict,reset-x-sim (RTL),$(NETSIM)/reset_x_rtl.log,^reset_x(_gates)?:)
	@{ $(call reset_x_run,$(SIM_NETLIST),$(NETSIM)/reset_x_netlist); } > $(NETSIM)/reset_x_netlist.log 2>&1; \
	$(call netsim_verdict,reset-x-sim (netlist),$(NETSIM)/reset_x_netlist.log,^reset_x(_gates)?:)

# The macro gate check fails on a copy of the release's RTL in which the gate of
# u_formatter.u_out_bank0_ram0 is also enabled by a flop without reset, and on a
# copy of the netlist in which ENA of the write gate of u_elastic.u_tag_ram is open.
reset-x-gates-test: $(if $(RESET_X_GATES),reset-x-sim) | $(NETSIM_FAULTS)
	@if [ -z "$(RESET_X_GATES)" ]; then echo "reset-x-gates-test: FAIL, LAYOUT_SET=$(LAYOUT_SET) has no macro clock gates"; exit 1; fi
	@python3 $(RESET_X_GATES) broken-rtl $(DESIGN_JSON) $(NETSIM_FAULTS)/macro_gate_rtl
	@$(call netsim_refused,reset-x-sim (RTL),$(NETSIM_FAULTS)/macro_gate_rtl.log,u_formatter\.u_out_bank0_ram0\.u_clock_gate\.u_cell\.ENA is unknown,\
		{ $(call reset_x_run,rtl,$(NETSIM_FAULTS)/macro_gate_rtl,$(NETSIM_FAULTS)/macro_gate_rtl/design.json); })
	@python3 $(RESET_X_GATES) broken-netlist $(SIM_NETLIST) $(NETSIM_FAULTS)/macro_gate.v
	@$(call netsim_refused,reset-x-sim (netlist),$(NETSIM_FAULTS)/macro_gate.log,u_elastic\.u_tag_ram\.u_write_gate\.u_cell\.ENA is unknown,\
		{ $(call reset_x_run,$(NETSIM_FAULTS)/macro_gate.v,$(NETSIM_FAULTS)/macro_gate); })
	@echo "reset-x-gates-test: PASS"

# Every check passes on the netlist and fails on a copy with one fault. The
# broken copies are simulated with the good netlist's chain table. The timed
# OCC run gets two broken delay files at SS: in one the clk_core OCC clock gate
# rises 400 ps late, which cuts each capture pulse to under a fifth of the
# period, and in the other a window flop of that OCC has a hold limit that no
# path meets.
netlist-sims-test: scan-chains scan-sim occ-sim occ-sim-ss occ-sim-ff reset-x-sim | $(NETSIM_FAULTS)
	@python3 scripts/netlist_faults.py $(SIM_NETLIST) $(NETSIM_FAULTS)
	@$(call netsim_refused,scan-chains,$(NETSIM_FAULTS)/scan_chains.log,chain 1 branches after u_occ_core.prog,\
		python3 scripts/scan_chains.py $(NETSIM_FAULTS)/chain_link.v)
	@$(call netsim_refused,scan-sim,$(NETSIM_FAULTS)/scan_sim.log,[0-9]+ unknown: FAIL,\
		$(SIMULATE) scan_shift_tb $(NETSIM_FAULTS)/scan_enable.v $(NETSIM_FAULTS)/scan_sim +chains=$(NETSIM_TABLE))
	@$(call netsim_refused,occ-sim,$(NETSIM_FAULTS)/occ_sim.log,clk_core code [123]: .*FAIL,\
		$(SIMULATE) occ_tb $(NETSIM_FAULTS)/programming.v $(NETSIM_FAULTS)/occ_sim +chains=$(NETSIM_TABLE) $(NETSIM_PLUSARGS))
	@python3 scripts/sdf_faults.py $(NETSIM_SDF)/nisqually_ptd_ss.sdf $(NETSIM_SDF)/faults
	@$(call netsim_refused,occ-sim-ss,$(NETSIM_SDF)/faults/late_gate.log,clk_core root high for 0\.[0-9]+ ns in a functional pulse,\
		$(SIMULATE) --sdf $(NETSIM_SDF)/faults/late_gate.sdf --delays max --expected-checks '$(occ_window_sync)' \
		occ_tb $(SIM_NETLIST) $(NETSIM_SDF)/faults/late_gate +chains=$(NETSIM_TABLE) +timed $(NETSIM_PLUSARGS))
	@$(call netsim_refused,occ-sim-ss,$(NETSIM_SDF)/faults/long_hold.log,unexpected .hold on u_occ_core.window_armed,\
		$(SIMULATE) --sdf $(NETSIM_SDF)/faults/long_hold.sdf --delays max --expected-checks '$(occ_window_sync)' \
		occ_tb $(SIM_NETLIST) $(NETSIM_SDF)/faults/long_hold +chains=$(NETSIM_TABLE) +timed $(NETSIM_PLUSARGS))
	@$(call netsim_refused,reset-x-sim,$(NETSIM_FAULTS)/reset_x.log,rec_valid is unknown,\
		$(SIMULATE) reset_x_tb $(NETSIM_FAULTS)/reset.v $(NETSIM_FAULTS)/reset_x)
	@echo "netlist-sims-test: PASS"
