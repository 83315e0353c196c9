# Stages of a metal-only ECO on a routed database: the connection step given,
# the changed nets routed in a copy where every other net's wires are fixed and
# spliced back, then the final database, netlist, extracted wires and GDS.
# $(call metal_eco,FOLDER,DB,SPEF,SDC,SCRIPT,ENVIRONMENT,INPUTS,OUTPUTS,TOP_LAYER,NETS,PATH_REPORTS)
# SCRIPT connects on DB, with ENVIRONMENT and INPUTS of its own, and may write
# OUTPUTS beside its layout and its list of changed nets. The router keeps to M2
# to TOP_LAYER. NETS are timed through after the change, and PATH_REPORTS pairs
# a net with the file of its worst setup path.
HOLD_WIRES := openroad -python -exit

define metal_eco
$(1)/logs:
	mkdir -p $$@

$(1)/7_1_connect.def $(1)/nets_rerouted.txt $(8) &: $(2) $(3) $(4) $(5) flow/spare_eco.tcl $(7) $(SETUP_SCRIPTS) \
		| $(1)/logs
	$(6) FLOW_OUT=$(1) FLOW_DB=$(2) FLOW_SDC=$(4) FLOW_SPEF=$(3) $(LAYOUT) $(5) > $(1)/logs/7_1_connect.log 2>&1 \
		|| { grep '^eco:' $(1)/logs/7_1_connect.log; tail -5 $(1)/logs/7_1_connect.log; exit 1; }
	grep '^eco:' $(1)/logs/7_1_connect.log

$(1)/7_2_held.def: $(1)/7_1_connect.def $(1)/nets_rerouted.txt flow/eco_hold_wires.py | $(1)/logs
	$(HOLD_WIRES) flow/eco_hold_wires.py $(1)/7_1_connect.def $(1)/nets_rerouted.txt $$@ \
		> $(1)/logs/7_2_held.log 2>&1 || { tail -5 $(1)/logs/7_2_held.log; exit 1; }
	grep '^eco:' $(1)/logs/7_2_held.log

$(1)/7_2_routed.def: $(1)/7_2_held.def flow/eco_route.tcl flow/libraries.tcl | $(1)/logs
	FLOW_OUT=$(1) ECO_HELD_DEF=$(1)/7_2_held.def ECO_TOP_LAYER=$(9) $(LAYOUT) flow/eco_route.tcl \
		> $(1)/logs/7_2_route.log 2>&1 || { tail -5 $(1)/logs/7_2_route.log; exit 1; }
	grep '^eco:' $(1)/logs/7_2_route.log

$(1)/7_3_spliced.def: $(1)/7_1_connect.def $(1)/7_2_routed.def $(1)/nets_rerouted.txt scripts/def_splice.py
	python3 scripts/def_splice.py --base $(1)/7_1_connect.def --routed $(1)/7_2_routed.def \
		--nets $(1)/nets_rerouted.txt --out $$@

$(1)/7_eco.odb $(1)/7_eco.def $(1)/7_eco.spef $(1)/7_final.v &: $(1)/7_3_spliced.def $(4) flow/eco_final.tcl \
		flow/libraries.tcl | $(1)/logs
	FLOW_OUT=$(1) ECO_SPLICED_DEF=$(1)/7_3_spliced.def FLOW_SDC=$(4) ECO_REPORT_NETS="$(10)" \
		ECO_PATH_REPORTS="$(11)" $(LAYOUT) flow/eco_final.tcl > $(1)/logs/7_3_final.log 2>&1 \
		|| { grep '^eco:' $(1)/logs/7_3_final.log; tail -5 $(1)/logs/7_3_final.log; exit 1; }
	grep '^eco:' $(1)/logs/7_3_final.log

$(1)/7_final.gds: $(1)/7_eco.def scripts/stream_gds.sh | $(1)/logs
	scripts/stream_gds.sh $(1)/7_eco.def $$@ > $(1)/logs/7_gds.log 2>&1 || { tail -20 $(1)/logs/7_gds.log; exit 1; }
endef
