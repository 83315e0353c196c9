# Synthesis and layout: the three modes at once
# test_mode and scan_en stay free, so functional, capture and shift clock paths are
# all seen, and shift paths and the scan_en tree get repaired. The sign-off modes
# fix both pins by case analysis.

source [file join [file dirname [info script]] clocks.sdc]

# scan_clk and the functional clocks meet only in the OCCs' test-mode muxes, and
# the tester never runs them together, so they are exclusive at every register.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_rx}]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] scan.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] resets.sdc]

# scan_en reaches the OCCs' clock gates, so it is timed from scan_clk at its pin
# rather than from a register's clock pin, which would close a loop through it.
set_input_delay -clock scan_clk -max 3000 [get_ports scan_en]
set_input_delay -clock scan_clk -min 0 [get_ports scan_en]

# scan_en into each OCC's window synchronizer, which counts on the raw functional
# clock. scan_en only moves here, where no mode holds it.
set_max_delay -ignore_clock_latency 1250 -from [get_ports scan_en] -to [get_cells u_occ_core.window_sync.stage1*]
set_false_path -hold -from [get_ports scan_en] -to [get_cells u_occ_core.window_sync.stage1*]
set_max_delay -ignore_clock_latency 1600 -from [get_ports scan_en] -to [get_cells u_occ_rx.window_sync.stage1*]
set_false_path -hold -from [get_ports scan_en] -to [get_cells u_occ_rx.window_sync.stage1*]

# Chain 0's lockup latch links clk_rx to clk_core; outside shift it is bounded
# like a crossing.
set_max_delay -ignore_clock_latency 1250 -through [get_pins scan_lockup_*/Q]
set_false_path -hold -through [get_pins scan_lockup_*/Q]
