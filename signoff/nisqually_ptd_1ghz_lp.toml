# Sign-off configuration of release 2.3 (release 2.2 with the return window mended): the 1 GHz grade of nisqually_ptd
# with a clock gate in front of each macro clock pin, a drop-in part for releases 1.2 and 2.0 with release 2.0's function,
# and the workload power held to at most 80 mW. clk_core runs at 1.0 ns; clk_rx and scan_clk keep their rates.
include = ["signoff/nisqually_ptd_1ghz_lp.limits.toml", "signoff/nisqually_ptd.common.toml"]
design = "grade_1ghz_lp/design.json"

# Modes at 1 GHz, main mode first, with the grade's constraints. The macro
# gates' latency in the layout's constraints stands only until the tree is
# built, so the modes are release 2.0's.
[[mode]]
name = "func"
sdc = ["constraints/1ghz_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz_lp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/1ghz_lp/capture.sdc"]

# The release's RTL, bench and model are copies in build/1ghz_lp/src: release
# 2.0's with the release's own RTL patches. The layout is release 2.2's with
# the ECO of scripts/window.mk, and the netlist that equiv proves it against is
# release 2.2's synthesized netlist with the same change.
[files]
synth = "$release/flow_cts/window/1_synth.v"
def = "$release/flow_cts/window/7_eco.def"
gds = "$release/flow_cts/window/7_final.gds"

# The release's build folder; a trial layout is judged with -D release=FOLDER.
[vars]
release = "build/1ghz_lp"

# Metal-only change on release 2.2
# Cells, fill, clock tree, pins and outline stay as release 2.2 left them, and
# so does every layer listed under layers. Release 2.2's outline, ports, pin
# shapes and pin order are release 1.2's, which its own sign-off held, so
# release 2.3 stays a drop-in part for releases 1.2 to 2.2. The fix moves the
# window logic's reads of one net to another: two nets are routed again, on M1
# to M4 and V1 to V3, and the old wires that come off lie on M1 to M5.
[frozen]
start = "$release/flow_cts/6_3_eco.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO on release 2.2; the two changed nets had wires on M1 to M5 and take M1 to M4, so the masks from V5 up stay as in release 2.2"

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
