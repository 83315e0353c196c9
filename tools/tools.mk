# Tool invocations for each step; the Makefile names none of the tools.

# Synthesis: gatesyn runs tools/synth.tcl
# words: netlist, report folder, stages folder, SDC, RTL files
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement and timing reports: laypnr runs the flow's Tcl scripts,
# which use OpenROAD commands only
LAYOUT = laypnr -exit

# Equivalence of the flow's last netlist with the RTL: eqcheck, driven by the
# job generator
PROVE_EQUIVALENCE = tools/eqcheck.sh

# Netlist simulations (scan shift, OCC pulses, reset from X): poppy runs the
# benches of tb/gate/, with zero delay or with a layout's delay file
SIMULATE = tools/netlist_sim.sh

# Pictures and other open-tool steps
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit -gui

# The team's tools on this machine
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
