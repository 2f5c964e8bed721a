# LIBRARIES, DATABASE AND PARASITICS
# One corner a session, as the clock-tree report reads it.
foreach file $::env(BALANCE_LIBERTY) {
  read_liberty $file
}
read_db $::env(BALANCE_INPUT)
set ::clock_tree_built 1
source flow/constraints/func.sdc
read_spef $::env(BALANCE_SPEF)
set limit_ps $::env(BALANCE_SKEW_PS)

# TREE WALK
proc is_buffer {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc output_net {cell} {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  return [expr {[llength $net] && $net ne "NULL" ? $net : ""}]
}

proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[is_buffer $cell]} {
        set next [output_net $cell]
        if {$next ne ""} {
          lappend pending $next
        }
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Sinks behind the branch gates of a clock: port, select, gates, tree
proc branch_sinks {clock_name} {
  set sinks {}
  set port_net [[[ord::get_db_block] findBTerm $clock_name] getNet]
  foreach select [loads_through_buffers [get_nets [$port_net getName]]] {
    if {![string match AO22* [get_property [get_cells -of_objects $select] ref_name]]} {
      continue
    }
    foreach gate [loads_through_buffers [output_net [get_cells -of_objects $select]]] {
      set gate_cell [get_cells -of_objects $gate]
      if {[string match ICG* [get_property $gate_cell ref_name]]} {
        lappend sinks {*}[loads_through_buffers [output_net $gate_cell]]
      }
    }
  }
  if {![llength $sinks]} {
    puts "CLOCK BALANCE ERROR no sink behind the branch gates of $clock_name"
    exit 1
  }
  return $sinks
}

# The kit's Liberty times are in ps.
proc arrival_ps {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {sinks} {
  set sorted [lsort -real -index 1 [lmap pin $sinks {list $pin [arrival_ps $pin]}]]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc describe {sink} {
  return [format "%s (%.1f)" [get_full_name [lindex $sink 0]] [lindex $sink 1]]
}

# The same cell at the next higher threshold voltage has the same footprint and pins.
proc slower_master {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# BALANCE
# The tree is balanced on the slow corner's late arrivals. While a clock's sinks behind its gates spread over
# more than the aim, the buffer that drives the earliest sink is swapped to the next higher threshold voltage.
# A swap keeps the cell's footprint and pins, so the routed wires stand. A swap that would not narrow the
# spread is taken back, and the clock is left there.
set block [ord::get_db_block]
set swaps 0
foreach clock_name {dsp_clk tone_clk} {
  set sinks [branch_sinks $clock_name]
  lassign [spread $sinks] earliest latest
  puts [format "CLOCK BALANCE %s before: skew %.1f ps, earliest %s, latest %s" $clock_name \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}] [describe $earliest] [describe $latest]]
  for {set step 0} {$step < 12 && [lindex $latest 1] - [lindex $earliest 1] > $limit_ps} {incr step} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $earliest 0]] \
      -filter "direction == output"]]
    set master [get_property $driver ref_name]
    set slower [slower_master $master]
    if {![is_buffer $driver] || $slower eq ""} {
      puts "CLOCK BALANCE $clock_name: the earliest sink's driver [get_full_name $driver] ($master) is not a buffer with a slower twin"
      break
    }
    set inst [$block findInst [get_full_name $driver]]
    set old_master [$inst getMaster]
    set new_master [[ord::get_db] findMaster $slower]
    if {$new_master eq "NULL" || [$new_master getWidth] != [$old_master getWidth] ||
        [$new_master getHeight] != [$old_master getHeight]} {
      puts "CLOCK BALANCE $clock_name: $slower has another footprint than $master"
      break
    }
    set before [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    replace_cell $driver $slower
    lassign [spread $sinks] next_earliest next_latest
    set after [expr {[lindex $next_latest 1] - [lindex $next_earliest 1]}]
    if {$after >= $before} {
      replace_cell $driver $master
      puts [format "CLOCK BALANCE %s: %s to %s would give %.1f ps, kept %s" $clock_name [get_full_name $driver] \
        $slower $after $master]
      break
    }
    puts [format "CLOCK BALANCE %s: %s %s to %s, skew %.1f to %.1f ps" $clock_name [get_full_name $driver] $master \
      $slower $before $after]
    incr swaps
    set earliest $next_earliest
    set latest $next_latest
  }
  puts [format "CLOCK BALANCE %s after: skew %.1f ps, earliest %s, latest %s" $clock_name \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}] [describe $earliest] [describe $latest]]
}
report_worst_slack -max
report_worst_slack -min

if {$::env(BALANCE_OUTPUT) ne ""} {
  write_db $::env(BALANCE_OUTPUT)
}
puts "CLOCK BALANCE DONE $swaps swaps"
