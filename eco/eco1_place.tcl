source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_edit.odb eco1_1_edit.sdc
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# Each new cell starts at the mean place of the pins that it shares a signal net with, kept cells first and
# new cells once they have a place, which pulls each new cone between its registers. Clock nets are left
# out, since a leaf spans its whole cluster.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set start {}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[$other_inst isPlaced]} {
          lassign [pin_place $other] x y
        } elseif {[dict exists $start [$other_inst getName]]} {
          lassign [dict get $start [$other_inst getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set start [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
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

orfs_write_db $::env(RESULTS_DIR)/eco1_2_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_2_place.sdc
file copy -force $::env(RESULTS_DIR)/eco1_1_edit_nets.txt $::env(RESULTS_DIR)/eco1_2_place_nets.txt
puts "ECO1 PLACE written"
