# DATA CONVERTER
set outside [at_mean_arrival $data_clock]
set_input_delay {*}$outside -max 450 [get_ports {data_valid data_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {data_valid data_in[*]}]

# TONE CONVERTER
set outside [at_mean_arrival $tone_clock]
set_input_delay {*}$outside -max 500 [get_ports {tone_valid tone_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tone_valid tone_in[*]}]
