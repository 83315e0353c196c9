# Scan port budgets against scan_clk, in ps
# The tester drives and strobes 3 ns into the 10 ns shift period, which leaves
# each chain's head and tail 3.7 ns after uncertainty to cross the die.

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
