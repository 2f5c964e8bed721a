# DRIVERS AND LOADS
# The hand-off timing views are written without drivers.
if {![info exists view_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
