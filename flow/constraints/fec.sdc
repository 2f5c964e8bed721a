# FEC DECODER
set outside [at_mean_arrival $data_clock]
set_output_delay {*}$outside -max 450 [get_ports {fec_valid fec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fec_valid fec_data[*]}]
