# Sign-off configuration of release 3.2 (release 3.1 with the return window mended): the 40-core derivative of
# nisqually_ptd (CORES_PER_LANE = 20), release 2.3 with ten return-stack macros on an outline of its own. clk_core runs at
# 1.0 ns; clk_rx and scan_clk keep their rates.
include = ["signoff/nisqually_ptd_40core.limits.toml", "signoff/nisqually_ptd.common.toml"]
design = "derivative_40core/design.json"

# Modes at 1 GHz, main mode first, with release 2.2's constraints
[[mode]]
name = "func"
sdc = ["constraints/40core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/40core/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/40core/capture.sdc"]

# The derivative's RTL, bench and model are copies in build/40core/src:
# release 2.3's with the derivative's own patches. The layout is release
# 3.1's with the ECO of scripts/window.mk, and the netlist that equiv proves it
# against is release 3.1's synthesized netlist with the same change.
[files]
synth = "$release/flow_cts/window/1_synth.v"
def = "$release/flow_cts/window/7_eco.def"
gds = "$release/flow_cts/window/7_final.gds"

# The derivative's build folder; a trial layout is judged with -D release=FOLDER.
[vars]
release = "build/40core"

# Metal-only change on release 3.1
# Cells, fill, clock tree, pins and outline stay as release 3.1 left them, and
# so does every layer listed under layers. Release 3.1's ports and pin order
# are release 2.2's, which its own sign-off held and make derivative-pins-check
# holds. The fix moves the window logic's reads of one net to another: two nets
# are routed again, on M1 to M4 and V1 to V3, and the old wires that come off
# lie on M1 to M7.
[frozen]
start = "$release/flow_cts/6_3_eco.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO on release 3.1; the two changed nets had wires on M1 to M7 and take M1 to M4, so the masks from V7 up stay as in release 3.1"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
