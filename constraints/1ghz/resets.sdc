# Asynchronous resets
# Each is bounded from its pin to its reset synchronizer, and hold is not checked
# there because the pin is not timed against any clock.

# Core reset, asynchronous at the east pin, into the set of its synchronizer.
# A bound of one core period, 1,000 ps at 1 GHz, keeps assertion well inside the
# minimum reset length.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n] -to [get_cells u_reset_sync_core.stage*]
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells u_reset_sync_core.stage*]

# Ingest reset, asynchronous at the west pin, bounded by one clk_rx period (1,600 ps).
set_max_delay -ignore_clock_latency 1600 -from [get_ports rst_rx_n] -to [get_cells u_reset_sync_rx.stage*]
set_false_path -hold -from [get_ports rst_rx_n] -to [get_cells u_reset_sync_rx.stage*]
