# Sign-off configuration of the flat block, release 1.1 and earlier
include = ["signoff/nisqually_ptd.limits.toml", "signoff/nisqually_ptd.modes.toml",
    "signoff/nisqually_ptd.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow_cts/6_1_eco.def"
gds = "build/flow_cts/6_final.gds"
