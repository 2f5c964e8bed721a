source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_3_grt.odb eco1_3_grt.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/hooks/pre_global_route.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source [file dirname $::env(FLOW_DIR)]/eco/eco1_timing.tcl
set block [ord::get_db_block]

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set touched [read_names $::env(RESULTS_DIR)/eco1_3_grt_nets.txt]
set new_cells [read_names $::env(RESULTS_DIR)/eco1_2_place_cells.txt]
set changed_pins [eco1_changed_pins]

eco1_read_parasitics $::env(RESULTS_DIR)/eco1_3_grt_nets.txt
eco1_report_timing "at global route" $changed_pins

# Every cell's master and place before the repairs
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The flow's don't-use list, which the flow's stage scripts set and loading a database does not
set_dont_use $::env(DONT_USE_CELLS)

# HELD LOGIC
# The repairs may change only the ECO's own cells and nets: every other net is held (dont_touch) for them, and
# every other cell too, except the loads of touched nets. The resizer stops with an error when it buffers a
# net in front of a held load (RSZ-3006), so those loads stay free, and when a pin swap or a clone connects a
# pin to a held net (ODB-0373), so those moves are left out. A released cell that the repairs resize anyway is
# set back to its own master after each repair.
set new_set {}
foreach name $new_cells {
  dict set new_set $name 1
}
set touched_set {}
foreach name $touched {
  dict set touched_set $name 1
}
set touched_loads {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set touched_loads [[$iterm getInst] getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_set $name] && ![dict exists $touched_loads $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_set [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO1 REPAIR [llength $held_cells] cells and [llength $held_nets] nets held"

# SLEW
# The flow's slew repair of the ECO (flow/eco_slew.tcl) on the touched nets that new cells drive, with
# test_mode free, and the stock repair for capacitance and fanout. Nets of released drivers are left to the
# stock repair: the slew step resizes by swapping masters in the database, and with the real patch its first
# swap (_076779_, a released INVx1) left the estimator with invalid nets, so that repair_design stopped with
# EST-0104 (inconsistent parasitics state). Its buffers are placed by the detailed placer, which has no
# rows until a command of its own has run (insert_buffer stopped on a division by zero): check_placement
# sets them up.
check_placement
source $::env(FLOW_DIR)/eco_slew.tcl
rename nets_over_slew nets_over_slew_everywhere
proc driven_by_new_cell {name} {
  global new_set
  set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
  return [expr {$driver ne "NULL" && [dict exists $new_set [[$driver getInst] getName]]}]
}
proc nets_over_slew {target} {
  global touched_set
  return [dict filter [nets_over_slew_everywhere $target] script {name slew} {
    expr {[dict exists $touched_set $name] && [driven_by_new_cell $name]}
  }]
}
unset_case_analysis [get_ports test_mode]
repair_slew_on_extraction $slew_target $split_loads $split_group
set_case_analysis 0 [get_ports test_mode]
repair_design -verbose

# TIMING
# The released margins of the flow's ECO: setup to 10 ps and hold to 5 ps, with 10 ps more hold uncertainty
# at the ring macros' clock pins for the hold repair.
set ring_macros [get_cells -filter "ref_name == fakeregfile_128x64"]
set ring_macro_clock_pins [concat [get_pins -of_objects $ring_macros -filter "name == wclk"] \
  [get_pins -of_objects $ring_macros -filter "name == rclk"]]
if {[llength $ring_macro_clock_pins] != 32} {
  error "ECO1 REPAIR expected 32 ring macro clock pins, found [llength $ring_macro_clock_pins]"
}
# A released cell that the repairs resized keeps its new master only where it has the old one's width, so that
# it stays in place, and drives touched nets alone, so that the hold repair can mend what it speeds up.
# Every other one is set back.
set resized_released {}
proc set_back_released_sizes {label} {
  global before new_set block touched_set resized_released
  set kept 0
  set set_back {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $new_set $name]} {
      continue
    }
    set master_name [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] eq $master_name} {
      continue
    }
    set old_master [[ord::get_db] findMaster $master_name]
    set drives_touched 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $touched_set [[$iterm getNet] getName]]} {
        set drives_touched 0
      }
    }
    if {$drives_touched && [[$inst getMaster] getWidth] == [$old_master getWidth]} {
      dict set resized_released $name [list $master_name [[$inst getMaster] getName]]
      incr kept
    } else {
      dict unset resized_released $name
      lappend set_back "$master_name:[[$inst getMaster] getName]"
      $inst swapMaster $old_master
    }
  }
  puts "ECO1 REPAIR $label: $kept released cells resized in place, [llength $set_back] set back to their own masters"
  set kinds {}
  foreach change $set_back {
    dict incr kinds [regsub -all {_ASAP7_75t_} $change _]
  }
  dict for {kind count} $kinds {
    puts "ECO1 REPAIR   set back $count x $kind"
  }
}

# Buffer removal is left out too, since it would take released buffers away.
set repair_limits {-skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose}
# A second setup repair takes up what setting the released cells back has lost.
repair_timing -setup -setup_margin 10 {*}$repair_limits
set_back_released_sizes "first setup"
repair_timing -setup -setup_margin 10 {*}$repair_limits
set_back_released_sizes "second setup"
unset_dont_use [get_lib_cells HB*]
set_clock_uncertainty -hold 20 $ring_macro_clock_pins
repair_timing -hold -hold_margin 5 -setup_margin 10 {*}$repair_limits
unset_clock_uncertainty -hold $ring_macro_clock_pins
set_dont_use [get_lib_cells HB*]
set_back_released_sizes hold
eco1_report_timing "after the repairs, before legalization" $changed_pins

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
# The repairs' new and resized cells, and the ECO's own cells, may move; every released cell stays locked.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $new_set $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
pad_changed_cells $changed 1
detailed_placement
pad_changed_cells $changed 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $locked {
  if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "ECO1 REPAIR $moved released cells moved"
}

# ROUTING OF THE REPAIRED NETS
# Nets of every ECO cell that the repairs added, resized or moved, routed again as in the global route step.
# A released cell resized in place keeps its pins, so its nets keep their wires.
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ([dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] ||
      ![dict exists $new_set $name])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set repaired [$net getName] $net
    }
  }
}
set held_pins {}
dict for {name net} $repaired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  lappend held_pins [list $iterm $net]
}
global_route -start_incremental
foreach pair $held_pins {
  lassign $pair iterm net
  $iterm connect $net
}
global_route -end_incremental -verbose
puts "ECO1 REPAIR [dict size $repaired] nets of added, resized or moved cells routed again"

set all_nets [lsort -unique [concat [lmap name $touched {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}] \
  [dict keys $repaired]]]
set unrouted 0
foreach name $all_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "ECO1 REPAIR $name has no guides"
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO1 REPAIR $unrouted nets have no guides"
}
set nets_file [open $::env(RESULTS_DIR)/eco1_4_repair_nets.txt w]
puts $nets_file [join $all_nets "\n"]
close $nets_file

eco1_read_parasitics $::env(RESULTS_DIR)/eco1_4_repair_nets.txt
eco1_report_timing "after repair" $changed_pins

# Released cells that the ECO touched, for the exceptions of the sign-off's frozen table: the drivers whose
# new loads went behind buffers, and those that the repairs resized in place.
set released_lines [lmap line [read_names $::env(RESULTS_DIR)/eco1_2_place_released.txt] {
  expr {$line eq "" ? [continue] : $line}}]
dict for {name masters} $resized_released {
  lassign $masters old_master new_master
  if {[[[$block findInst $name] getMaster] getName] eq $new_master} {
    lappend released_lines "$name $old_master resized to $new_master in place by the repair: it drives only nets\
      that the ECO changed"
  }
}
set released_file [open $::env(RESULTS_DIR)/eco1_4_repair_released.txt w]
puts $released_file [join $released_lines "\n"]
close $released_file
puts "ECO1 REPAIR [llength [lsort -unique [lmap line $released_lines {lindex [split $line] 0}]]] released cells\
  touched in [llength $released_lines] ways, listed in eco1_4_repair_released.txt"

orfs_write_db $::env(RESULTS_DIR)/eco1_4_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_4_repair.sdc
puts "ECO1 REPAIR written"
