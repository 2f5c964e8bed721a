# The flow times the functional mode with scan_en free, so that repair buffers the enable net and fixes
# hold on the shift paths, which run through the same clock trees.
set scan_enable_free 1

# The flow repairs hold in this mode alone. In shift every tree hangs on scan_clk and the scan and ring ports
# are judged from the mean arrival of all registers, which lay up to 70 ps from the mean of one domain's
# registers in run r03 (scan_in hold -68 ps, ring_out -42 ps). The flow asks those ports for 100 ps more
# hold than their budgets.
set shift_hold_margin 100

source flow/constraints/func.sdc

# SCAN ENABLE
# scan_en is static in every mode and changes only between shift and capture, with the controllers'
# synchronizers and their waits between. It is bounded to half a scan period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]

# A static enable has no hold relation to any clock.
set_false_path -hold -from [get_ports scan_en]
