# Mode func of the 1 GHz grade: clk_core and clk_rx free running

source [file join [file dirname [info script]] clocks.sdc]

# Functional clocks at both roots, scan enables low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] resets.sdc]

# Scan pins out of shift
# The tester holds scan_in and does not strobe scan_out in this mode, so both are
# bounded like asynchronous pins, by one clk_core period (1,000 ps at 1 GHz). scan_in still reaches the SI pins, whose checks
# the timer keeps whatever scan_en is.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Chain 0 passes from clk_rx to clk_core through its lockup latch. The link only
# shifts in shift mode, so here it is bounded like a crossing, by one clk_core
# period (1,000 ps).
set_max_delay -ignore_clock_latency 1000 -through [get_pins scan_lockup_*/Q]
set_false_path -hold -through [get_pins scan_lockup_*/Q]
