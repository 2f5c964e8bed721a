# REGISTER RING
set outside [at_mean_arrival $ring_clock]
set_input_delay {*}$outside -max 2000 [get_ports {ring_in[*] ring_shift ring_update}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*] ring_shift ring_update}]
set_output_delay {*}$outside -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*]}]
