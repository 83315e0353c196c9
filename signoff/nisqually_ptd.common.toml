# Tester budgets, macros, scan and crossings of nisqually_ptd, shared by the sign-off of each release and
# grade; the modes and their constraints are each grade's own

# Shift-mode budgets of the tester, at every port: 3 ns of the 10 ns period at
# each end (the specification leaves shift to the project)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SRAM macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram_models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.v"]

# Scan flops, chains and the lockup latch are added after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the clk_rx and clk_core parts of scan chain 0"

# Crossings between clk_rx and clk_core, and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray*"]
reason = "Gray-coded write pointer of the elastic buffer, clk_rx to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_request", "u_elastic.read_acknowledge", "u_elastic.read_request"]
reason = "levels of the elastic buffer's reset handshake, each held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func", "capture"]
reason = "asynchronous resets at the pins, each asserted at once at its reset synchronizer, whose output then resets the registers synchronously within a timed clock path, and released through the synchronizer; test mode has no reset bypass"

# The OCC programming flops load from scan_in through their hold enable only
# while scan_en is 1. In func and capture scan_en is 0, the tester holds scan_in,
# and the bits keep the value that the last shift left.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_occ_core.prog", "u_occ_rx.prog"]
modes = ["func", "capture"]
reason = "OCC programming bits, written only in shift and held while scan_en is 0"
