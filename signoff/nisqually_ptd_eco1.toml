# Sign-off configuration of release 1.2: the metal-only ECO on the release 1.1 layout, which counts
# ignored configuration writes in discarded_words
include = ["signoff/nisqually_ptd.limits.toml", "signoff/nisqually_ptd.modes.toml",
    "signoff/nisqually_ptd.common.toml"]
design = "eco/design.json"

# The patched RTL and bench are copies in build/eco1/src, and the netlist that
# equiv proves the layout against is the synthesis of that RTL.
[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/7_eco.def"
gds = "build/eco1/7_final.gds"

# Metal-only change
# Cells, fill, clock tree, pins and outline stay as release 1.1 left them, and
# so does every layer listed under layers: the sign-off compares each one with
# the start. The fix rewires 14 nets on the layers left out of that list, M1 to
# M4 and V1 to V3. Its new wires keep to M2 to M4, and the old wires that it
# takes off lie on M1 to M4. M1 and V1 carry the pin access of every changed
# net and the tie nets' links between neighbouring spare inputs, M2 and M3 the
# local wiring, M4 the runs between the configuration decode and the counter,
# and V2 and V3 join them. No wire of a changed net reaches V4 or above.
[frozen]
start = "build/flow_cts/6_1_eco.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO on spare cells; the changed nets keep to M1 to M4 and V1 to V3, so the masks from V4 up stay as in release 1.1"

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
max = 14
