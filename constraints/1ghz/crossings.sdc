# Crossings between clk_rx and clk_core, at the 1 GHz grade
# Each is bounded from its launch to its first synchronizer stage, and hold is not
# checked there because the receiving clock is unrelated.

# Elastic buffer write pointer, Gray coded, clk_rx to clk_core. One bit changes per
# write, so the bound only has to keep the bits within one clk_core period. At
# 1 GHz that period is 1,000 ps, so the bound drops below it, to 800 ps, and the
# bits arrive at least 200 ps apart from the next sampling edge.
set_max_delay -ignore_clock_latency 800 -from [get_cells u_elastic.write_gray*] -to [get_cells u_elastic.u_sync_write_pointer.stage1*]
set_false_path -hold -from [get_cells u_elastic.write_gray*] -to [get_cells u_elastic.u_sync_write_pointer.stage1*]

# Reset request of the elastic buffer, clk_rx to clk_core. A level held until the
# acknowledge returns, so one synchronizer and a bound of a core period, 1,000 ps
# at 1 GHz, serve.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_elastic.write_request*] -to [get_cells u_elastic.u_sync_write_request.stage1*]
set_false_path -hold -from [get_cells u_elastic.write_request*] -to [get_cells u_elastic.u_sync_write_request.stage1*]

# Acknowledge of the handshake, clk_core to clk_rx, a level like the request and
# bounded by one clk_rx period (1,600 ps, unchanged at the 1 GHz grade).
set_max_delay -ignore_clock_latency 1600 -from [get_cells u_elastic.read_acknowledge*] -to [get_cells u_elastic.u_sync_acknowledge.stage1*]
set_false_path -hold -from [get_cells u_elastic.read_acknowledge*] -to [get_cells u_elastic.u_sync_acknowledge.stage1*]

# Request of a clk_core reset, clk_core to clk_rx, a level bounded like the
# acknowledge.
set_max_delay -ignore_clock_latency 1600 -from [get_cells u_elastic.read_request*] -to [get_cells u_elastic.u_sync_core_request.stage1*]
set_false_path -hold -from [get_cells u_elastic.read_request*] -to [get_cells u_elastic.u_sync_core_request.stage1*]
