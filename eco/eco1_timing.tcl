# PARASITICS
# Untouched nets keep the released extraction of both corners; the nets that the ECO changed, routed again
# or added are estimated from their global routes. Reading the extraction drops every estimate, so it comes
# between a first estimate of all nets, which sets the estimator up (a lone net's estimate crashed without
# it), and the estimates of the touched nets.
proc eco1_read_parasitics {touched_file} {
  set kept_spef $::env(RESULTS_DIR)/eco1_kept.spef
  puts [exec python3 [file dirname $::env(FLOW_DIR)]/eco/spef_without_nets.py --spef $::env(RESULTS_DIR)/eco1_0_start.spef \
    --nets $touched_file $::env(RESULTS_DIR)/eco1_1_edit_gone_nets.txt --out $kept_spef]
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept_spef
  }
  set estimated 0
  foreach name [split [string trim [read [set handle [open $touched_file]]]] "\n"] {
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  close $handle
  puts "ECO1 PARASITICS extraction for the untouched nets, $estimated nets estimated from global routes"
  report_parasitic_annotation
}

# The worst slack over the path groups, into pins or, without pins, anywhere.
proc eco1_worst {path_delay corner {pins {}}} {
  if {[llength $pins]} {
    set paths [find_timing_paths -to $pins -path_delay $path_delay -corner $corner -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1]
  }
  if {![llength $paths]} {
    return "none"
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  return [format "%.1f" $worst]
}

# The data inputs of the registers that the ECO changed or added, from the edit step's list
proc eco1_changed_pins {} {
  set pins {}
  foreach name [split [string trim [read [set handle [open $::env(RESULTS_DIR)/eco1_1_edit_registers.txt]]]] "\n"] {
    set pin [get_pins -quiet "$name/D"]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {\\ \\\\} "$name/D"]]
    }
    if {[llength $pin] != 1} {
      error "ECO1 TIMING no single pin for $name/D"
    }
    lappend pins $pin
  }
  close $handle
  return $pins
}

# TIMING REPORT
# Setup and hold at both corners, overall, into the ring macros and into the registers that the ECO changed
# or added (their data inputs).
proc eco1_report_timing {label changed_pins} {
  set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "direction == input"]
  foreach corner $::env(CORNERS) {
    puts [format "ECO1 TIMING %s, %s: setup %s ps (TNS %.1f ps), hold %s ps; into ring macros setup %s, hold %s;\
      into changed registers setup %s, hold %s" $label $corner \
      [eco1_worst max $corner] [total_negative_slack -max -corner $corner] [eco1_worst min $corner] \
      [eco1_worst max $corner $macro_inputs] [eco1_worst min $corner $macro_inputs] \
      [eco1_worst max $corner $changed_pins] [eco1_worst min $corner $changed_pins]]
  }
  report_checks -path_delay max -corner slow -format end -group_path_count 10
  report_checks -path_delay min -corner fast -format end -group_path_count 10
}
