# LIBRARIES AND DESIGN
foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}
if {$::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design shrx
}

# CONSTRAINTS
set ::clock_tree_built 1
source flow/constraints/func.sdc

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  source scripts/parasitic_annotation.tcl
  report_annotation_gaps
  puts "POWER parasitics spef"
} elseif {$::env(POWER_ODB) ne ""} {
  source flow/parasitics.tcl
  estimate_parasitics -placement
  puts "POWER parasitics placement estimate"
} else {
  puts "POWER parasitics none"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# BRANCH GATES
# The timer's activity at each gate output is compared with the edges counted in the dump.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set activity [get_property $output activity]
  puts "POWER gate [get_full_name $gate] [get_full_name [get_nets -of_objects $output]] $activity"
}

# POWER
report_power -digits 6
puts "POWER done"
