# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own beside it, on the tree of its clock near the leaf buffer that
# lies nearest.
proc clock_tree_leaf_drivers {root} {
  set drivers {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks && $net ne $root} {
      lappend drivers [[$net getFirstOutput] getInst]
    }
  }
  return $drivers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# A small buffer serves the single pin. It stands clear of the core's edge rows, where the supply grid is
# thinnest, since a BUFx24 at each pin there was the worst spot of static IR drop in run r03.
set macro_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set edge_clearance [expr {4 * $dbu}]
set count 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set macro_pin [[$block findInst $inst_name] findITerm $pin]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach driver [clock_tree_leaf_drivers [$block findNet $net_name]] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "$net_name has no tree for $inst_name/$pin"
  }

  # The buffer taps the net one level above the leaf buffer where that net lies at least two tree buffers
  # below the gate. Beside the leaf buffer, the wires to the macro rows at the core's edges put the dsp
  # macros about 25 ps behind the latest register in run r05. In the shallow tone tree one level up is the
  # root, where the macros came 137 ps ahead of the latest register in run r06, so they stay on the leaf nets.
  set tap [[$nearest findITerm A] getNet]
  set tap_driver [$tap getFirstOutput]
  if {$tap_driver ne "NULL" && [string match clkbuf* [[$tap_driver getInst] getName]]} {
    set upper [[[$tap_driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver ne "NULL" && [string match clkbuf* [[$upper_driver getInst] getName]]} {
      set above [[[[$upper_driver getInst] findITerm A] getNet] getFirstOutput]
      if {$above ne "NULL" && [string match clkbuf* [[$above getInst] getName]]} {
        set tap $upper
      }
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  set macro_box [[$block findInst $inst_name] getBBox]
  set step [expr {3 * $dbu}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $step}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $step}]
  }
  set buffer_y [expr {min(max($pin_y, [$core yMin] + $edge_clearance), [$core yMax] - $edge_clearance)}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
puts "Gave $count macro clock pins a buffer beside a leaf of their tree"

# WIDE LEAVES
# The tree builder can give one leaf buffer registers far apart: in run r09 clknet_4_14_0_tone_clock drove two
# tone input registers at x = 14 um and four at x = 144 um, 156 um of half perimeter, and the far-leaf move
# below could bring its buffer near one group only (126.8 ps of clock slew at TT at the other two, limit 60).
# Every other leaf spanned 91 um or less in that run and met the limit. A leaf whose registers span more than
# 100 um is split at the widest gap between its registers along its longer side; the part away from the
# buffer gets a copy of the buffer on the same input net, and the far-leaf move then places each buffer at
# its registers. The dummy loads stay on the first buffer.
set wide_leaf_span [expr {100 * $dbu}]
set split_leaves 0
set pending [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      set sinks {}
      break
    }
    lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $wide_leaf_span} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  set buffer [$driver getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  set buffer_position [expr {$axis == 1 ? $buffer_x : $buffer_y}]
  set low_end [lindex $low end $axis]
  set high_start [lindex $high 0 $axis]
  set moved [expr {abs($buffer_position - $low_end) <= abs($buffer_position - $high_start) ? $high : $low}]
  set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_$split_leaves"]
  set copy_net [odb::dbNet_create $block "clknet_split_$split_leaves"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  puts [format "Split leaf %s (%.1f um): %d registers moved to %s" [$net getName] \
    [expr {double($width + $height) / $dbu}] [llength $moved] [$copy getName]]
  incr split_leaves
  lappend pending $net $copy_net
}
global_connect
puts "Split $split_leaves wide leaves"

# FAR LEAVES
# A leaf buffer of the tree can sit at its tap, far from the few registers it drives: in run r03 one drove
# five tone pointer registers 96 um away, with 110 ps of slew at their clock pins. Such a buffer is moved,
# with the dummy loads on its net, to the middle of its registers.
set far_leaf_distance [expr {40 * $dbu}]
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend sinks $inst
    } else {
      set sinks {}
      break
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set near 0
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $far_leaf_distance} {
      set near 1
    }
    incr sum_x $x
    incr sum_y $y
  }
  if {$near} {
    continue
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  foreach inst [concat [list [$driver getInst]] $dummies] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $driver_x + $center_x}] [expr {$y - $driver_y + $center_y}]
  }
  incr moved_leaves
}
puts "Moved $moved_leaves leaf buffers to their registers"

# PORT BUFFERS
source $::env(FLOW_DIR)/hooks/port_buffers.tcl
global_connect

# CONSTRAINTS WITH THE TREE
# The port budgets follow the clock arrivals at the port registers, so the constraints are read again
# with propagated clocks.
set ::clock_tree_built 1
source $::env(SHRX_FLOW_SDC)
estimate_parasitics -placement

source $::env(FLOW_DIR)/hooks/late_leaves.tcl
source $::env(FLOW_DIR)/hooks/clock_balance.tcl

# The port budgets follow the balanced arrivals.
source $::env(SHRX_FLOW_SDC)
estimate_parasitics -placement

# SETUP REPAIR
repair_timing_helper -setup

# HOLD REPAIR
# The HB delay cells are allowed for hold repair alone.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]

detailed_placement
check_placement -verbose

# CLOCK CELLS
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx* || ref_name =~ AO22*" {*u_icg *u_ao22}]
