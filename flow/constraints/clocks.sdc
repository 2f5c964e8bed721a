# CLOCKS
create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
create_clock -name tone_clk -period 1000 [get_ports tone_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
  set_clock_uncertainty -hold 10 $clock
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The ring macros have only a typical view, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
