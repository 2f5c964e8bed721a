source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
# The step runs twice (see flow/flow.mk): on the routed database, and again on its own result with a new
# extraction, so that the second pass sees the wires of every net that the first one moved or added.
# ECO_INPUT names the database and its extraction, ECO_OUTPUT the result.
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
puts "ECO pass on $::env(ECO_INPUT) to $::env(ECO_OUTPUT)"
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# One set of extraction rules serves the slow and the fast corner.
proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
  }
}
read_extraction
report_worst_slack -max
report_worst_slack -min

# Every cell's master and place before the changes, to find the nets that must be routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# CLOCK BUFFERS IN MACRO CHANNELS
# The rails in the narrow channels between macros of a row reach few M5 straps, and a large clock buffer there,
# which switches every cycle, was the worst spot of static drop in run r08 (VSS 16.6 mV at a BUFx24 of the
# tone tree, 15.0 mV at one of the condition tree, against 14 mV). Such buffers above the leaves are moved
# out of the channel to its mouth, clear of the macros' halo, and are legalized and rerouted with the other
# changes. The leaves stay beside their registers.
set channel_width [expr {15 * $dbu}]
set channel_clearance [expr {3 * $dbu}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channels {}
foreach left $macros {
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
    set top [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$gap > 0 && $gap < $channel_width && $top > $bottom} {
      lappend channels [list [$left_box xMax] $bottom [$right_box xMin] $top]
    }
  }
}
set core_box [$block getCoreArea]
set moved_clock_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  if {![regexp {^BUFx(12|16|24)} $master] || [$inst getPlacementStatus] ne "PLACED" || $output eq "NULL" ||
      [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set leaf 1
    }
  }
  if {$leaf} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel channel_left channel_bottom channel_right channel_top
    if {$x < $channel_left || $x > $channel_right || $y < $channel_bottom || $y > $channel_top} {
      continue
    }
    if {$channel_top + $channel_bottom > [$core_box yMin] + [$core_box yMax]} {
      set new_y [expr {$channel_bottom - $channel_clearance - [[$inst getMaster] getHeight]}]
    } else {
      set new_y [expr {$channel_top + $channel_clearance}]
    }
    $inst setLocation $x $new_y
    incr moved_clock_buffers
    puts [format "Moved %s (%s) out of a macro channel, %.1f um" [$inst getName] $master \
      [expr {double(abs($new_y - $y)) / $dbu}]]
    break
  }
}
puts "Moved $moved_clock_buffers clock buffers out of macro channels"

# SLEW
# The repair reads the extraction that the ECO loaded, with test_mode free (see the step's own notes).
source $::env(FLOW_DIR)/eco_slew.tcl
unset_case_analysis [get_ports test_mode]
repair_slew_on_extraction $slew_target $split_loads $split_group
set_case_analysis 0 [get_ports test_mode]

# TIMING REPAIR
# The ECO mends misses and near misses: setup to 10 ps and hold to 5 ps above zero on the routed extraction.
# Two builds of the same inputs read the routed slack about half a picosecond apart at the ECO's start and
# repaired differently after it, and run r10, with this step aiming at 5 and 0, signed off at +4.1 ps setup
# and +0.8 ps hold. The ring macros have a typical view only, and their write data held the worst hold
# (tone_entry[58] into u_ring_a.bank[0], 0.8 ps at FF): the paths into them get 10 ps more hold uncertainty
# at the macros' clock pins than the clocks have, for this repair alone, so they are held to 15 ps. The
# tree and the repairs before routing are left as they were, so the insertion and skew stay. Every rerouted
# net is a risk for the router, so the repair stays with the few endpoints below those aims: on r10's routed
# database it found 3 setup endpoints (3 cells moved to a faster threshold voltage) and 7 hold endpoints, all
# at ring macro pins (7 delay cells).
set ring_macros [get_cells -filter "ref_name == fakeregfile_128x64"]
set ring_macro_clock_pins [concat [get_pins -of_objects $ring_macros -filter "name == wclk"] \
  [get_pins -of_objects $ring_macros -filter "name == rclk"]]
if {[llength $ring_macro_clock_pins] != 32} {
  error "ECO expected 32 ring macro clock pins, found [llength $ring_macro_clock_pins]"
}
repair_timing -setup -setup_margin 10 -verbose
unset_dont_use [get_lib_cells HB*]
set_clock_uncertainty -hold 20 $ring_macro_clock_pins
repair_timing -hold -hold_margin 5 -setup_margin 10 -verbose
report_checks -path_delay min -to [get_pins -of_objects $ring_macros -filter "direction == input"] -format end \
  -group_path_count 5

# SHIFT HOLD
# The flow constraints time the functional mode with scan_en free, and a miss at a scan output shows only with
# the shift constraints (scan_out[7] in run r04). They are read in place of the flow's, each scan and ring
# output that misses hold gets delay cells in front of its pin, and the flow's constraints are read back.
# A general repair_timing -hold here also buffered functional D inputs that only miss in shift, which cost
# the functional mode 131 ps of setup in a trial on run r05's tree.
source $::env(FLOW_DIR)/port_hold.tcl

sta::clear_sta
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints/shift.sdc
read_extraction
report_worst_slack -min
repair_port_hold {scan_out[*] ring_out[*]} HB1xp67_ASAP7_75t_R 8
set_dont_use [get_lib_cells HB*]
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
read_extraction

# LEGALIZATION
# Only new and resized cells may move, so the wiring of the rest stays.
proc unchanged {inst} {
  upvar before before
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

source $::env(FLOW_DIR)/eco_route.tcl
set held {}
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    lappend changed $inst
  }
}
pad_changed_cells $changed 1
detailed_placement
pad_changed_cells $changed 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A cell that is new, resized or moved loses the wiring of all its nets.
set changed_nets {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$iterm getNet]
    }
  }
}

# ROUTING
# By name, so that the order does not follow the handles' memory addresses
set changed_nets [lmap name [lsort -unique [lmap net $changed_nets {$net getName}]] {$block findNet $name}]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [llength $changed_nets] nets"
global_route -end_incremental

# Every signal net is routed again, in one router run of this session. Incremental routing of the changed
# nets alone stopped on pins without an access point (DRT-1231) in runs r11 and r12, and every retry in the
# same session, the reroute of all signal and clock nets included, then ended at the same 163 violations.
# A first router run on all signal nets, on the same ECO placement, routed clean (r11's trial, 48 minutes).
# Clock wires stay as the tree's routing left them, apart from the nets of moved clock buffers.
if {[llength $changed_nets]} {
  set signal_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? $net : [continue]}}]
  puts "ECO ROUTE the wires of all [llength $signal_nets] signal nets\
    ([eco_destroy_wires $signal_nets] with wires) torn up for the first try"
  route_eco_nets {detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1} \
    0 $route_reach
} else {
  puts "ECO ROUTE nothing to route"
}

# PORT NETS
source $::env(FLOW_DIR)/port_nets.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
