# Sign-off configuration of release 2.2 (release 2.1 repaired): the 1 GHz grade of nisqually_ptd with a clock gate in front
# of each macro clock pin, a drop-in part for releases 1.2 and 2.0 with release 2.0's function, and
# the workload power held to at most 80 mW. clk_core runs at 1.0 ns; clk_rx and scan_clk keep their rates.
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
# 2.0's with the release's own RTL patch.
[files]
synth = "$release/flow/1_synth.v"
def = "$release/flow_cts/6_3_eco.def"
gds = "$release/flow_cts/6_3_final.gds"

# The release's build folder; a trial layout is judged with -D release=FOLDER.
[vars]
release = "build/1ghz_lp"

# Drop-in footprint
# The outline, the ports, their pin shapes and their order along each edge
# stay as release 1.2's final layout has them, as in release 2.0, so that the
# chip top takes release 2.2 in the same place with the same wiring.
[frozen]
start = "build/eco1/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in power-recovered speed grade of releases 1.2 and 2.0: same outline, ports, pin shapes and pin order"
