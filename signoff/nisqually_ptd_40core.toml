# Sign-off configuration of release 3.1 (release 3.0 repaired): the 40-core derivative of nisqually_ptd
# (CORES_PER_LANE = 20), release 2.2 with ten return-stack macros on an outline of its own. clk_core runs at 1.0 ns; clk_rx
# and scan_clk keep their rates.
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
# release 2.2's with the derivative's own patches.
[files]
synth = "$release/flow/1_synth.v"
def = "$release/flow_cts/6_3_eco.def"
gds = "$release/flow_cts/6_3_final.gds"

# The derivative's build folder; a trial layout is judged with -D release=FOLDER.
[vars]
release = "build/40core"

# Ports and pin order of release 2.2
# The outline and the pin shapes are the derivative's own, so only the ports
# and the order of the pins along each edge are held to release 2.2's final
# layout, which keeps the chip top's wiring order.
[frozen]
start = "build/1ghz_lp/flow_cts/6_3_eco.def"
keep = ["ports", "pin_order"]
reason = "derivative of release 2.1 on a larger outline: same ports, sides and pin order, pin shapes and outline its own"
