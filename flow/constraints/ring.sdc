# REGISTER RING
set outside [at_mean_arrival $ring_clock]
set_input_delay {*}$outside -max 2000 [get_ports {ring_in[*] ring_shift ring_update}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*] ring_shift ring_update}]
set_output_delay {*}$outside -max 2000 [get_ports {ring_out[*]}]
if {[info exists shift_hold_margin]} {
  set_output_delay {*}$outside -min [expr {-$shift_hold_margin}] [get_ports {ring_out[*]}]
} else {
  set_output_delay {*}$outside -min 0 [get_ports {ring_out[*]}]
}
