# Functional port budgets by interface, in ps

# West ingest (clk_rx)
set outside [at_mean_arrival clk_rx]
set rx_inputs [get_ports {rx_valid rx_tag[*] rx_data[*]}]
set_input_delay {*}$outside -max 640 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs

# East records (clk_core)
set outside [at_mean_arrival clk_core]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -max 560 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs
set_input_delay {*}$outside -max 620 [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]

# East marks (clk_core)
set mark_inputs [get_ports {mark_valid mark_pop mark_tag[*] mark_addr[*]}]
set_input_delay {*}$outside -max 560 $mark_inputs
set_input_delay {*}$outside -min 0 $mark_inputs

# Capture-write bus, north to south (clk_core)
set bus_inputs [get_ports {cap_in_data[*] cap_in_ctrl[*]}]
set_input_delay {*}$outside -max 500 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set bus_outputs [get_ports {cap_out_data[*] cap_out_ctrl[*]}]
set_output_delay {*}$outside -max 680 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs
