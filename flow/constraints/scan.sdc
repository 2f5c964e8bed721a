# SCAN CHAINS
if {$sdc_mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
} elseif {[info exists shift_hold_margin]} {
  # Flow: shift hold at the scan ports, against the dsp registers' mean arrival and with the margin.
  set outside [at_mean_arrival $data_clock]
  set_input_delay {*}$outside -max 0 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min [expr {-$shift_hold_margin}] [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 0 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min [expr {-$shift_hold_margin}] [get_ports {scan_out[*]}]

  # Setup is judged in shift alone, at scan_clk.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
} else {
  # With scan_en low no register takes its scan input, so scan_in is static here and only bounded.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]

  # The tester strobes scan_out only in the next shift, so it is static here and only bounded.
  set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]

  # A static scan input has no hold relation to any clock.
  set_false_path -hold -from [get_ports {scan_in[*]}]

  # A static scan output has no hold relation to any clock.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
