global scan_chains_per_clock scan_excluded_pattern

# Chains per clock, in the order of the scan ports. Each chain stays in one clock domain, so no chain needs a
# lockup latch.
set scan_chains_per_clock {dsp_clk 6 tone_clk 1 cfg_clk 1}

# The controllers' own flops run before their clock select and stay out of the chains.
set scan_excluded_pattern {*_clock_control.*}

proc scan_net {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  if {$bterm eq "NULL"} {
    error "port $bterm_name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  global scan_excluded_pattern
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_net $block scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    if {[string match $scan_excluded_pattern [$inst getName]]} {
      continue
    }
    # The scan flop has more pins, which swapMaster refuses, so it replaces the flop under the same name.
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] "${name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped to SDFH"
}

# A register whose D cone starts at a register of another clock is the first stage of a synchronizer.
proc scan_fed_from_other_clock {cell clock domains} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    foreach start [get_fanin -to $pin -flat -startpoints_only -only_cells] {
      set name [get_full_name $start]
      if {[dict exists $domains $name] && [dict get $domains $name] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# Flops of one clock are cut into vertical stripes of equal count. Each chain runs down the western half of
# its stripe and back up the eastern half, so that both of its ends lie near the scan pins on the north edge.
proc scan_order {flops count} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set chains {}
  set total [llength $located]
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $located [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
    set chain {}
    foreach entry [concat $down $up] {
      lappend chain [lindex $entry 2]
    }
    lappend chains $chain
  }
  return $chains
}

proc scan_remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_scan_chains {} {
  global scan_chains_per_clock scan_excluded_pattern
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  # all_registers ignores case analysis, so scan_clk, which reaches every register through the selects, is
  # left out, and no register may belong to two of the functional clocks.
  set domains {}
  foreach {clock count} $scan_chains_per_clock {
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      set name [get_full_name $cell]
      if {[dict exists $domains $name]} {
        error "$name is clocked by both [dict get $domains $name] and $clock"
      }
      dict set domains $name $clock
    }
  }

  set port 0
  set stitched 0
  foreach {clock count} $scan_chains_per_clock {
    set flops {}
    set cells {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set cells [$inst getName] $cell
      }
    }
    if {[llength $flops] < $count} {
      error "clock $clock has [llength $flops] scan flops for $count chains"
    }

    foreach chain [scan_order $flops $count] {
      # A chain must not end on a synchronizer's first stage, whose output would then also reach a port.
      set tail [expr {[llength $chain] - 1}]
      while {[scan_fed_from_other_clock [dict get $cells [[lindex $chain $tail] getName]] $clock $domains]} {
        incr tail -1
        if {$tail < 0} {
          error "every flop of a chain on $clock is fed from another clock"
        }
      }
      set chain [concat [lrange $chain 0 [expr {$tail - 1}]] [lrange $chain [expr {$tail + 1}] end] \
        [list [lindex $chain $tail]]]

      set previous [scan_net $block "scan_in\[$port\]"]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $previous
        }
        puts $report "$port $clock [$inst getName]"
      }

      set scan_out [$block findBTerm "scan_out\[$port\]"]
      set tied [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      scan_remove_dead_drivers $tied

      puts "Scan: chain $port on $clock, [llength $chain] flops"
      incr stitched [llength $chain]
      incr port
    }
  }
  close $report

  if {$stitched != $scan_flops} {
    error "$stitched of $scan_flops scan flops are in a chain"
  }
}
