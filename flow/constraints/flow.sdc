# The flow times the functional mode with scan_en free, so that repair buffers the enable net and fixes
# hold on the shift paths, which run through the same clock trees.
set scan_enable_free 1
source flow/constraints/func.sdc

# SCAN ENABLE
# scan_en is static in every mode and changes only between shift and capture, with the controllers'
# synchronizers and their waits between. It is bounded to half a scan period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]

# A static enable has no hold relation to any clock.
set_false_path -hold -from [get_ports scan_en]
