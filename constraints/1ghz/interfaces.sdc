# Functional port budgets by interface at the 1 GHz grade, in ps
# The budgets keep their release 1.2 values, since they stand for the
# neighbours' logic and the wire to the distant memory controller, which a
# faster clock does not shorten. What is left inside is the period less the
# budget and the 38 ps setup uncertainty (48 ps on clk_rx).

# West ingest (clk_rx, 1,600 ps: 912 ps left inside)
set outside [at_mean_arrival clk_rx]
set rx_inputs [get_ports {rx_valid rx_tag[*] rx_data[*]}]
set_input_delay {*}$outside -max 640 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs

# East records (clk_core, 1,000 ps: 402 ps left inside for rec_valid and
# rec_data, 342 ps for rec_ready). rec_ready ends at the enables of the
# output clock gates as well as at registers, so its paths include the gates'
# setup (about 44 ps at SS) against their clock, which reaches the gate ahead
# of the registers that it gates; the timer checks those ends by the gates' own
# setup arcs.
set outside [at_mean_arrival clk_core]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -max 560 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs
set_input_delay {*}$outside -max 620 [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]

# East marks (clk_core: 402 ps left inside)
set mark_inputs [get_ports {mark_valid mark_pop mark_tag[*] mark_addr[*]}]
set_input_delay {*}$outside -max 560 $mark_inputs
set_input_delay {*}$outside -min 0 $mark_inputs

# Capture-write bus, north to south (clk_core: 462 ps left inside from cap_in,
# 282 ps to cap_out)
set bus_inputs [get_ports {cap_in_data[*] cap_in_ctrl[*]}]
set_input_delay {*}$outside -max 500 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set bus_outputs [get_ports {cap_out_data[*] cap_out_ctrl[*]}]
set_output_delay {*}$outside -max 680 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs
