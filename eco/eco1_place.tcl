source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_edit.odb eco1_1_edit.sdc
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}
proc write_names {file names} {
  set handle [open $file w]
  puts $handle [join $names "\n"]
  close $handle
}

# Pins of the chains' ends that the edit stitched to the new registers
set scan_pins {}
foreach line [read_names $::env(RESULTS_DIR)/eco1_1_edit_scan_pins.txt] {
  regexp {^(.*) (\w+)$} $line -> name pin
  dict set scan_pins [[$block findInst $name] findITerm $pin] $line
}

remove_fillers

# Every placed cell and its place before legalization
set before {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  } else {
    lappend new_cells $inst
  }
}
puts "ECO1 PLACE [llength $new_cells] new cells"

# START PLACES
# Each new cell starts at the mean of the centres of its signal nets, each net's centre taken over the pins
# that it shares with the cell, kept cells first and new cells once they have a place. Every net counts once,
# so that the cones go to their registers. Nets of more than pull_pins pins are left out: a broad control net
# weighed by its pins drew every cell that it feeds to its one centre, and in the first run with the real
# patch the new cells so took the middle of the old cones and left their ends free (the new loads of
# net11215 lay within 6.6 um of their mean). A cell on such nets alone takes their centres. Clock nets are
# left out, since a leaf spans its cluster, and so are the scan pins that the edit stitched, since a chain's
# end can lie 100 um or more from the logic that a new register serves.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set pull_pins 16
set start {}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set centres {small {} large {}}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $scan_pins $iterm]} {
        continue
      }
      set net_xs {}
      set net_ys {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [dict exists $scan_pins $other]} {
          continue
        }
        if {[$other_inst isPlaced]} {
          lassign [pin_place $other] x y
        } elseif {[dict exists $start [$other_inst getName]]} {
          lassign [dict get $start [$other_inst getName]] x y
        } else {
          continue
        }
        lappend net_xs $x
        lappend net_ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend net_xs $x
          lappend net_ys $y
        }
      }
      if {[llength $net_xs]} {
        set size [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > $pull_pins ? "large" : "small"}]
        dict lappend centres $size [list [expr {[tcl::mathop::+ {*}$net_xs] / [llength $net_xs]}] \
          [expr {[tcl::mathop::+ {*}$net_ys] / [llength $net_ys]}]]
      }
    }
    set used [expr {[llength [dict get $centres small]] ? [dict get $centres small] : [dict get $centres large]}]
    set xs [lmap centre $used {lindex $centre 0}]
    set ys [lmap centre $used {lindex $centre 1}]
    if {[llength $xs]} {
      dict set start [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# RELEASED NETS WITH NEW LOADS
# The patch hangs every load of a new cone's net on one released net of the same logic. Where the released
# netlist spread that signal over a buffer tree, the net it takes is often a far leaf (net11215, a BUFx3
# 116 um from its 135 new loads in the first run with the real patch), while the leaves beside the old cones
# lost their loads. Each new load on a net of such a tree therefore moves to the tree's net whose driver is
# nearest to its start place. Buffers pass the value unchanged, so the logic stays as the patch has it.
proc pin_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

set new_set {}
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
set new_loads {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $scan_pins $iterm]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $new_set [[$driver getInst] getName]]} {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}

# Nets of the buffer tree that holds a released net: up through buffers to the root, then down through
# every released buffer, with the place of each net's driver.
proc buffer_tree {net new_set} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set members {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend members [list $net [pin_place $driver]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![dict exists $new_set [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $members
}

set touched_nets {}
set moved_loads 0
set trees 0
dict for {name loads} $new_loads {
  set members [buffer_tree [$block findNet $name] $new_set]
  if {[llength $members] < 2} {
    continue
  }
  incr trees
  foreach iterm $loads {
    set place [dict get $start [[$iterm getInst] getName]]
    set nearest [lindex [lsort -integer -index 1 [lmap member $members {
      list [lindex $member 0] [pin_distance [lindex $member 1] $place]}]] 0 0]
    if {$nearest ne [$iterm getNet]} {
      dict set touched_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $nearest
      dict set touched_nets [$nearest getName] 1
      incr moved_loads
    }
  }
}
puts "ECO1 PLACE $moved_loads new loads moved to the nearest net of $trees released buffer trees"

# A released net that now has more than split_loads load pins over its released count gets its new loads
# behind a new buffer beside the released driver, so that the driver sees one buffer input and a short wire
# in place of the new loads and their wires. More than split_group new loads are bisected by place
# (flow/eco_slew.tcl) into groups, each behind a buffer at its centre that the first buffer drives. In the
# first runs with the real patch the round bits' logic loaded the nets of the step's shifter and took the
# released step register step[1][58] from 63.6 ps of slack to -14.3 ps at global route, and a buffer put
# at the centre of the new loads left the long wire on the released driver. A net whose new loads only
# take the place of removed ones keeps them, since a buffer there (a step register's output, say) would
# lengthen the path that the released driver was sized for. The released driver keeps its master and
# place, and each such driver is listed for the sign-off exceptions. A limit of 4 buffered 120 nets where
# 8 buffers 48, for 7 ps more at global route (-59.4 against -66.3 ps) and the same slack after the repair.
source $::env(FLOW_DIR)/eco_slew.tcl
set split_loads 8
set split_group 16
set group_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set drive_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_names {}
set buffered {}
proc add_buffer {master input place} {
  global block buffer_names new_cells start touched_nets
  set name eco1_fanout_[expr {[llength $buffer_names] + 1}]
  lappend buffer_names $name
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lappend new_cells $buffer
  dict set start $name $place
  dict set touched_nets [$input getName] 1
  dict set touched_nets [$output getName] 1
  return $output
}

set new_loads {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $new_set [[$driver getInst] getName]]} {
      dict lappend new_loads [$net getName] [list $iterm {*}[dict get $start [$inst getName]]]
    }
  }
}
set released_loads {}
foreach line [read_names $::env(RESULTS_DIR)/eco1_1_edit_loads.txt] {
  regexp {^(.*) ([0-9]+)$} $line -> name count
  dict set released_loads $name $count
}
dict for {name loads} $new_loads {
  set net [$block findNet $name]
  set load_pins [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  set released [expr {$load_pins - [llength $loads]}]
  if {[dict exists $released_loads $name]} {
    set released [dict get $released_loads $name]
  }
  if {$load_pins - $released <= $split_loads} {
    continue
  }
  set driver [$net getFirstOutput]
  set groups [bisect_loads $loads $split_group]
  set first_master [expr {[llength $groups] > 1 ? $drive_master : $group_master}]
  set drive_output [add_buffer $first_master $net [pin_place $driver]]
  foreach group $groups {
    set output $drive_output
    if {[llength $groups] > 1} {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set output [add_buffer $group_master $drive_output [list $x $y]]
    }
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  set inst [$driver getInst]
  lappend buffered [list [$inst getName] [[$inst getMaster] getName] $name $released $load_pins [llength $groups]]
  puts "ECO1 PLACE $name ([[$inst getMaster] getName] [$inst getName]): [llength $loads] new loads, $load_pins load pins\
    against $released released, new loads behind a buffer and [llength $groups] groups"
}
puts "ECO1 PLACE [llength $buffer_names] buffers for the new loads of [llength $buffered] released nets"

set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $start [$inst getName]]} {
    error "ECO1 PLACE [$inst getName] has no placed neighbour"
  }
  lassign [dict get $start [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Every kept cell is locked, macros, pins and tree cells included, so only new cells move; they are padded
# by a site on each side, as in the flow's ECO, so that none abuts a kept cell and takes its pin access.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_changed_cells $new_cells 1
detailed_placement
pad_changed_cells $new_cells 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHECKS
# No kept cell may have moved or changed, and every new cell must sit near its start.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne \
      [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]} {
    puts "ECO1 PLACE kept cell $name moved or changed"
    incr moved
  }
}
set distances {}
foreach inst $new_cells {
  lassign [dict get $start [$inst getName]] x y
  set box [$inst getBBox]
  lappend distances [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
}
set distances [lsort -real $distances]
puts [format "ECO1 PLACE %d kept cells moved; new cells from their start places: median %.2f um, 95%% %.2f um, most %.2f um" \
  $moved [lindex $distances [expr {[llength $distances] / 2}]] \
  [lindex $distances [expr {[llength $distances] * 95 / 100}]] [lindex $distances end]]
if {$moved} {
  error "ECO1 PLACE $moved kept cells moved"
}

# Scan wire of the chains' ends, from each stitched pin to its net's driver, and from the functional nets
# to the scan buffers of the edit
set scan_wire 0
set scan_loads [dict keys $scan_pins]
foreach inst $new_cells {
  if {[string match eco1_scan_* [$inst getName]]} {
    lappend scan_loads [$inst findITerm A]
  }
}
foreach iterm $scan_loads {
  set driver [[$iterm getNet] getFirstOutput]
  set length [expr {[pin_distance [pin_place $iterm] [pin_place $driver]] / double($dbu)}]
  set scan_wire [expr {$scan_wire + $length}]
  puts [format "ECO1 PLACE scan wire %6.1f um from %s to %s %s" $length [[$driver getInst] getName] \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
puts [format "ECO1 PLACE scan wire at the chains' ends %.1f um" $scan_wire]

orfs_write_db $::env(RESULTS_DIR)/eco1_2_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_2_place.sdc

# The edit's nets and cells with those of the new buffers and the trees' nets that took loads, and the
# released drivers whose new loads went behind buffers
write_names $::env(RESULTS_DIR)/eco1_2_place_nets.txt \
  [lsort -unique [concat [read_names $::env(RESULTS_DIR)/eco1_1_edit_nets.txt] [dict keys $touched_nets]]]
write_names $::env(RESULTS_DIR)/eco1_2_place_cells.txt \
  [concat [read_names $::env(RESULTS_DIR)/eco1_1_edit_cells.txt] $buffer_names]
write_names $::env(RESULTS_DIR)/eco1_2_place_released.txt [lmap entry $buffered {
  lassign $entry inst master net released loads groups
  set line "$inst $master buffered: the patch gave $net $loads load pins against $released,\
    the new ones go behind a buffer beside it ($groups groups)"}]
puts "ECO1 PLACE written"
