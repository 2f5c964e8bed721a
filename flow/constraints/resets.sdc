# RESETS
# The reset pins are asynchronous in functional mode, and in test mode the tester moves them only between
# patterns. They are bounded to half a scan period, which also covers the test-mode bypass of the synchronizers.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {dsp_rst_n tone_rst_n cfg_rst_n}]

# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {dsp_rst_n tone_rst_n cfg_rst_n}]
