set sdc_mode func
set data_clock dsp_clk
set tone_clock tone_clk
set ring_clock cfg_clk

source flow/constraints/clocks.sdc

# MODE
# Functional mode: the tester holds test_mode low.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: the tester holds scan_en low. The flow leaves it free.
if {![info exists scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
