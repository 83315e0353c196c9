# Sign-off configuration of release 2.0: the 1 GHz grade of nisqually_ptd, a drop-in part for
# release 1.2 with release 1.2's function (ignored configuration writes counted in discarded_words)
# in the base layers. clk_core runs at 1.0 ns; clk_rx and scan_clk keep their rates.
include = ["signoff/nisqually_ptd_1ghz.limits.toml", "signoff/nisqually_ptd.common.toml"]
design = "grade_1ghz/design.json"

# Modes at 1 GHz, main mode first, with the grade's own constraints
[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/1ghz/capture.sdc"]

# The grade's RTL, bench and model are copies in build/1ghz/src: release 1.1's
# with the release 1.2 patch and the grade's own RTL patch.
[files]
synth = "$grade/flow/1_synth.v"
def = "$grade/flow_cts/6_1_eco.def"
gds = "$grade/flow_cts/6_final.gds"

# The grade's build folder; a trial layout is judged with -D grade=FOLDER.
[vars]
grade = "build/1ghz"

# Drop-in footprint
# The grade is a new layout, so cells, wires and the clock tree are its own,
# but the outline, the ports, their pin shapes and their order along each
# edge stay as release 1.2's final layout has them, so that the chip top
# takes the grade in the same place with the same wiring.
[frozen]
start = "build/eco1/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in speed grade of release 1.2: same outline, ports, pin shapes and pin order"
