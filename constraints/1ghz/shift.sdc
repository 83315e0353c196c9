# Mode shift of the 1 GHz grade: scan_clk at both roots through the OCCs

source [file join [file dirname [info script]] clocks.sdc]

# Test arm of both OCC muxes, functional pulses gated off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] scan.sdc]

# Functional pins under the tester
# Every register runs on scan_clk here, so the tester's budget holds at all pins.
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {rx_valid rx_tag[*] rx_data[*] rec_ready mark_* cap_in_*}]
set tester_outputs [get_ports {rec_valid rec_data[*] cap_out_*}]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# Both domains run on scan_clk here, so the elastic buffer's crossings are ordinary
# scan_clk paths and keep their setup and hold checks. Only the reset pins stay
# bounded as asynchronous inputs.
source [file join [file dirname [info script]] resets.sdc]

# OCC programming bits
# They load on scan_clk here, while the window logic that reads them counts on
# the raw functional clock. They are static once shift ends, and each is bounded
# by a period of the clock that reads it (clk_core 1,000 ps at 1 GHz, clk_rx 1,600 ps).
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_occ_core.prog*] -to [get_cells u_occ_core.window_*]
set_false_path -hold -from [get_cells u_occ_core.prog*] -to [get_cells u_occ_core.window_*]
set_max_delay -ignore_clock_latency 1600 -from [get_cells u_occ_rx.prog*] -to [get_cells u_occ_rx.window_*]
set_false_path -hold -from [get_cells u_occ_rx.prog*] -to [get_cells u_occ_rx.window_*]
