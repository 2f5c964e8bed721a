set sdc_mode capture
set data_clock dsp_clk
set tone_clock tone_clk
set ring_clock scan_clk

source flow/constraints/clocks.sdc

# MODE
# Capture mode: the tester holds test_mode high.
set_case_analysis 1 [get_ports test_mode]

# Capture mode: scan_en stays low while the controllers give their two pulses.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/clock_select.sdc
source flow/constraints/boundary.sdc
source /opt/signoff/sdc.tcl

# INTERFACES
source flow/constraints/converters.sdc
source flow/constraints/fec.sdc
source flow/constraints/ring.sdc
source flow/constraints/scan.sdc
source flow/constraints/resets.sdc
source flow/constraints/crossings.sdc
