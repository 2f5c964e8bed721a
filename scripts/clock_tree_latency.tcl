# LIBRARIES AND DATABASE
foreach file $::env(CLOCK_TREE_LIBERTY) {
  read_liberty $file
}
read_db $::env(CLOCK_TREE_ODB)

# CONSTRAINTS
# The mode's constraints are read from the project's root, with the clocks propagated through the tree.
set ::clock_tree_built 1
source flow/constraints/$::env(CLOCK_TREE_MODE).sdc

# PARASITICS
# Without a SPEF the wires are estimated from placement, the clock wires on the layer that the tree was
# built for.
if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  source scripts/parasitic_annotation.tcl
  report_annotation_gaps
  set parasitics "spef"
} else {
  source flow/parasitics.tcl
  set_wire_rc -clock -layer $::env(CLOCK_TREE_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "placement, clock wires on $::env(CLOCK_TREE_WIRE_LAYER)"
}

# TREE WALK
# Buffers and inverters are looked through. The loads where the walk stops are the tree's sinks, and the
# buffers passed on the way are counted.
proc tree_loads {net} {
  set loads {}
  set buffers 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        incr buffers
        # The tree builder's dummy loads have no net on their outputs, which OpenROAD returns as NULL.
        set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $output_net] && $output_net ne "NULL"} {
          lappend pending $output_net
        }
      } else {
        lappend loads $load
      }
    }
  }
  return [list $loads $buffers]
}

proc ref_name {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc fail {text} {
  puts "CLOCK_TREE ERROR $text"
  exit 1
}

# Arrivals carry the constraints' late and early derates.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [list $late $early]
}

# REPORT
set report [open $::env(CLOCK_TREE_OUT) w]
puts $report "# parasitics\t$parasitics"
set block [ord::get_db_block]

foreach clock_name $::env(CLOCK_TREE_CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    fail "$clock_name is not a clock of mode $::env(CLOCK_TREE_MODE)"
  }
  if {![get_property $clock is_propagated]} {
    fail "$clock_name is not propagated"
  }
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on the port $clock_name"
  }

  # Registers that the timer sees on this clock, and the macro clock pins behind the controller
  set registers {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  if {![dict size $registers]} {
    fail "no register is clocked by $clock_name"
  }
  set reached {}

  # Controller: its own flops, and the select
  lassign [tree_loads [get_nets [[$port getNet] getName]]] loads buffers
  set selects {}
  set controller {}
  foreach load $loads {
    if {[string match AO22* [ref_name $load]]} {
      lappend selects $load
    } elseif {[dict exists $registers [get_full_name $load]]} {
      lappend controller $load
    } else {
      fail "$clock_name reaches [get_full_name $load] ([ref_name $load]) ahead of the select"
    }
  }
  if {[llength $selects] != 1} {
    fail "$clock_name reaches [llength $selects] selects, expected one"
  }
  set select [get_cells -of_objects [lindex $selects 0]]
  set select_output [get_pins -of_objects $select -filter "direction == output"]
  lassign [arrival $select_output] late early
  puts $report "stage\t$clock_name\tselect\t[get_full_name $select]\t$late\t$early\t$buffers"
  foreach pin $controller {
    lassign [arrival $pin] late early
    puts $report "sink\t$clock_name\tcontroller\t-\tregister\t[get_full_name $pin]\t$late\t$early"
    dict set reached [get_full_name $pin] 1
  }

  # Branch gates behind the select
  lassign [tree_loads [get_nets -of_objects $select_output]] gate_pins buffers
  puts $report "stage\t$clock_name\tgates\t-\t-\t-\t$buffers"
  set gates 0
  foreach gate_pin $gate_pins {
    if {![string match ICG* [ref_name $gate_pin]]} {
      fail "the $clock_name select drives [get_full_name $gate_pin] ([ref_name $gate_pin]), not a branch gate"
    }
    incr gates
    set gate [get_cells -of_objects $gate_pin]
    set gate_output [get_pins -of_objects $gate -filter "direction == output"]
    set branch [get_full_name [get_nets -of_objects $gate_output]]
    lassign [arrival $gate_output] late early
    lassign [tree_loads [get_nets -of_objects $gate_output]] sinks buffers
    puts $report "stage\t$clock_name\tgate\t[get_full_name $gate]\t$late\t$early\t$buffers"

    foreach sink $sinks {
      set name [get_full_name $sink]
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $sink]] is_memory]} {
        set kind macro
      } elseif {[dict exists $registers $name]} {
        set kind register
      } else {
        fail "the branch $branch of $clock_name reaches [get_full_name $sink] ([ref_name $sink]), neither a register nor a macro clock pin"
      }
      lassign [arrival $sink] late early
      puts $report "sink\t$clock_name\t$branch\t[get_full_name $gate]\t$kind\t$name\t$late\t$early"
      dict set reached $name 1
    }
  }
  if {!$gates} {
    fail "the $clock_name select drives no branch gate"
  }

  # Every register of the clock must sit behind the controller
  dict for {name value} $registers {
    if {![dict exists $reached $name]} {
      fail "$name is clocked by $clock_name but not reached from its port"
    }
  }
}

close $report
puts "CLOCK_TREE DONE $::env(CLOCK_TREE_OUT)"
