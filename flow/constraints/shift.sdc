set sdc_mode shift
set data_clock scan_clk
set tone_clock scan_clk
set ring_clock scan_clk

source flow/constraints/clocks.sdc

# MODE
# Shift mode: the tester holds test_mode high.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the tester holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/clock_select.sdc
source flow/constraints/boundary.sdc
source /opt/signoff/sdc.tcl

# INTERFACES
# Every chain runs on scan_clk, so the ports are timed against it and no crossing remains.
source flow/constraints/converters.sdc
source flow/constraints/fec.sdc
source flow/constraints/ring.sdc
source flow/constraints/scan.sdc
source flow/constraints/resets.sdc
