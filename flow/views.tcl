# LIBRARIES AND LAYOUT
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The timing model is written without the ports' driving cells, which write_timing_model would count into
# every arc, and without source latency, which the integration adds.
set view_without_drivers 1
set ::clock_tree_built 1
source flow/constraints/func.sdc
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -cell_name shrx $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
