# LATE LEAVES
# The tree builder can feed a leaf buffer through a long wire from a tap far from its registers. In run r08
# three LO loop leaves at the east edge hung on 115 to 150 um of wire from one buffer, and their registers
# came 45 ps after the rest of the domain. A leaf whose input sees the clock more than 20 ps after the
# median of its tree's leaves is tried on the three nets of its tree whose estimated arrival at the leaf
# comes nearest that median, through a repeater where the wire is longer than 80 um, and kept on the one
# that brings it nearest the median once the parasitics are estimated again, if that gains 5 ps.
# ORFS sources hooks inside a procedure, so the settings that late_leaf_connect reads are global.
global late_leaf_block late_leaf_repeater_master late_leaf_repeater_distance
set late_leaf_block [ord::get_db_block]
set late_leaf_repeater_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set late_leaf_repeater_distance 80.0
set late_leaf_margin 20.0
set wire_delay_per_um 0.3
set repeater_delay 15.0

proc late_leaf_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc late_leaf_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {\\ \\\\} $name]]
  }
  if {$pin eq ""} {
    error "no timing pin for $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at $name"
  }
  return $arrival
}

proc late_leaf_drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

proc late_leaf_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![late_leaf_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Leaf buffers of the tree below a root, and the nets above them
proc late_leaf_tree {root} {
  set leaves {}
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![late_leaf_is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[late_leaf_drives_registers $output]} {
        lappend leaves $inst
      } else {
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return [list $leaves $nets]
}

# Connects a leaf's input to a net, through a repeater halfway where the wire is long, and returns the
# leaf's clock arrival. A repeater from an earlier call on the same leaf is removed first.
proc late_leaf_connect {input net distance tap_x tap_y leaf_x leaf_y} {
  global late_leaf_block late_leaf_repeater_master late_leaf_repeater_distance
  set leaf [$input getInst]
  set old [$late_leaf_block findInst "[$leaf getName]_repeater"]
  $input disconnect
  if {$old ne "NULL"} {
    set repeated [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $repeated
  }
  if {$distance > $late_leaf_repeater_distance} {
    set repeater [odb::dbInst_create $late_leaf_block $late_leaf_repeater_master "[$leaf getName]_repeater"]
    set repeated [odb::dbNet_create $late_leaf_block "[$leaf getName]_repeated"]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation [expr {($tap_x + $leaf_x) / 2}] [expr {($tap_y + $leaf_y) / 2}]
    $repeater setPlacementStatus PLACED
    $input connect $repeated
  } else {
    $input connect $net
  }
  estimate_parasitics -placement
  return [late_leaf_arrival $input]
}

set late_leaf_roots {}
foreach inst [$late_leaf_block getInsts] {
  if {[late_leaf_is_buffer $inst]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [late_leaf_drives_registers $output]} {
      lappend late_leaf_roots [late_leaf_root [[$inst findITerm A] getNet]]
    }
  }
}

set late_leaf_moved 0
set late_leaf_repeaters 0
# The trees are taken in the order of their root nets' names. Sorting the database handles themselves, as
# before, ordered them by memory address, which changed from run to run: run r11's first try processed the
# same leaves in another order than r10 and wrote another tree database.
foreach root_name [lsort -unique [lmap root $late_leaf_roots {$root getName}]] {
  set root [$late_leaf_block findNet $root_name]
  lassign [late_leaf_tree $root] leaves nets
  if {[llength $leaves] < 3} {
    continue
  }
  set arrivals [lsort -real [lmap leaf $leaves {late_leaf_arrival [$leaf findITerm A]}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    set before [late_leaf_arrival $input]
    if {$before - $median <= $late_leaf_margin} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set old_net [$input getNet]
    set candidates {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$net eq $old_net || $driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
      set estimate [expr {[late_leaf_arrival $driver] + $wire_delay_per_um * $distance}]
      if {$distance > $late_leaf_repeater_distance} {
        set estimate [expr {$estimate + $repeater_delay}]
      }
      lappend candidates [list [expr {abs($estimate - $median)}] $net $distance $x $y]
    }
    set best_error [expr {$before - $median - 5.0}]
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
      lassign $candidate estimate_error net distance tap_x tap_y
      set after [late_leaf_connect $input $net $distance $tap_x $tap_y $leaf_x $leaf_y]
      if {abs($after - $median) < $best_error} {
        set best_error [expr {abs($after - $median)}]
        set best $candidate
        set best_after $after
      }
      late_leaf_connect $input $old_net 0 0 0 0 0
    }
    if {$best eq ""} {
      puts [format "Late leaf %s: %.1f ps against a median of %.1f ps, no better tap" [$leaf getName] $before $median]
      continue
    }
    lassign $best estimate_error net distance tap_x tap_y
    late_leaf_connect $input $net $distance $tap_x $tap_y $leaf_x $leaf_y
    incr late_leaf_moved
    if {$distance > $late_leaf_repeater_distance} {
      incr late_leaf_repeaters
    }
    puts [format "Late leaf %s: %.1f -> %.1f ps (median %.1f ps), tap %s %.1f um away" [$leaf getName] $before \
      $best_after $median [$net getName] $distance]
  }
}
puts "Moved $late_leaf_moved late leaf buffers, with $late_leaf_repeaters repeaters"
