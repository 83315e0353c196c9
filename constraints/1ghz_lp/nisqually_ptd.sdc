# Synthesis and layout of release 2.1, the 1 GHz grade with its macros' clocks gated: the three
# modes at once. The file is release 2.0's with the macro gates' latency at the end.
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

# Crossings in shift
# The crossings' hold waivers name cells, so here they also waive the shift
# paths between the same flops, where both ends run on scan_clk and the shift
# mode times hold. They are narrowed to the two functional clocks, so that
# hold repair sees the shift paths.
foreach {launch capture} {
    u_elastic.write_gray* u_elastic.u_sync_write_pointer.stage1*
    u_elastic.write_request* u_elastic.u_sync_write_request.stage1*
    u_elastic.read_acknowledge* u_elastic.u_sync_acknowledge.stage1*
    u_elastic.read_request* u_elastic.u_sync_core_request.stage1*
} {
    unset_path_exceptions -hold -from [get_cells $launch] -to [get_cells $capture]
}
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
source [file join [file dirname [info script]] resets.sdc]

# scan_en reaches the OCCs' clock gates, so it is timed from scan_clk at its pin
# rather than from a register's clock pin, which would close a loop through it.
# The tester moves it only while scan_clk is low, so it is launched from the
# falling edge. From the rising edge its hold checks at every SE pin and at the
# OCCs' gates call for thousands of hold buffers, for checks that no sign-off
# mode has, since each mode holds scan_en constant.
set_input_delay -clock scan_clk -clock_fall -max 3000 [get_ports scan_en]
set_input_delay -clock scan_clk -clock_fall -min 0 [get_ports scan_en]

# scan_en into each OCC's window synchronizer, which counts on the raw functional
# clock. scan_en only moves here, where no mode holds it. Each is bounded by a
# period of that functional clock (clk_core 1,000 ps at 1 GHz, clk_rx 1,600 ps).
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_en] -to [get_cells u_occ_core.window_sync.stage1*]
set_false_path -hold -from [get_ports scan_en] -to [get_cells u_occ_core.window_sync.stage1*]
set_max_delay -ignore_clock_latency 1600 -from [get_ports scan_en] -to [get_cells u_occ_rx.window_sync.stage1*]
set_false_path -hold -from [get_ports scan_en] -to [get_cells u_occ_rx.window_sync.stage1*]

# Chain 0's lockup latch links clk_rx to clk_core; outside shift it is bounded
# like a crossing, by one clk_core period (1,000 ps).
set_max_delay -ignore_clock_latency 1000 -through [get_pins scan_lockup_*/Q]
set_false_path -hold -through [get_pins scan_lockup_*/Q]

# Macro clock gates
# Each gate stands one level up the tree from its macro's feed buffer, so its
# clock pin sees the edge about 130 ps at SS before the macro's clock pin
# does: the gate's own delay, the feed buffer, the feed's wire and, for the
# far return-stack macros, a repeater. Placement and synthesis time with ideal
# clocks and would see none of that lead, so the gates' clock pins get it as
# a latency until the tree is built. The tree then gives the real figure.
set macro_gate_clock_pins [get_pins -quiet {*.u_clock_gate.u_cell/CLK *.u_write_gate.u_cell/CLK *.u_read_gate.u_cell/CLK}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[llength $macro_gate_clock_pins]} {
        unset_clock_latency $macro_gate_clock_pins
    }
} elseif {[llength $macro_gate_clock_pins]} {
    set_clock_latency -130 $macro_gate_clock_pins
}
