# SLEW REPAIR ON THE EXTRACTION
# Sign-off judges the slew of every pin on the routed extraction at each corner, also on the nets behind
# test_mode, which the flow's constraints hold at 0 so that the timer computes no slew there. The flow's own
# repairs see estimated wires only, and in run r09 they left 27 pins at SS over the Liberty limit of 320 ps:
#  - net13083, a Booth row select of 78 loads behind a BUFx10, 355 ps at SS and 378 ps at FF. Its driver's
#    output slew was 66 ps; the routed tree of about 130 um on M2 and M3 through 78 load pins made the rest.
#    The placement estimate put it under the limit, so repair_design, with or without the estimate, left it.
#  - the select nets of the tone and dsp clock muxes (333 and 292 ps), a NOR2x1 and a NAND2x1 about 80 um
#    from the fixed AO22 of the clock root that they drive.
# This step reads the slews that the extraction gives (both corners loaded, test_mode free) and mends each
# net whose worst pin is over slew_target, which leaves 50 ps below the limit for the rerouting:
#  - a net of many loads is split: its loads, those of held (dont_touch) cells excepted, are bisected by
#    place into groups of at most split_group, and each group gets a buffer at its centre;
#  - a net of few loads gets its driver sized up within the driver's family (the same pins and threshold
#    voltage); where no larger size exists, a buffer is put beside the driver.
# The timing repairs that follow see the new nets without extraction (pin loads only); sign-off judges them
# on the new extraction.

set slew_target 270.0
set split_loads 12
set split_group 16

# Every cell of the same family and threshold voltage with a larger drive, smallest first. A size that the
# flow bars is allowed only where the present master is barred by the same pattern (scan flops are SDF*).
proc larger_masters {master} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] match base drive fast flavor]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set barred [lmap pattern $::env(DONT_USE_CELLS) {
    expr {[string match $pattern [$master getName]] ? [continue] : $pattern}
  }]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name match other size other_fast other_flavor] ||
          $other ne $base || $other_flavor ne $flavor || $size <= $drive ||
          [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set allowed 1
      foreach pattern $barred {
        if {[string match $pattern $name]} {
          set allowed 0
        }
      }
      if {$allowed} {
        lappend found [list $size $candidate]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# The worst slew over both edges and every loaded corner at each pin, by net.
proc nets_over_slew {target} {
  set worst {}
  foreach pin [get_pins */*] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $target} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
  return $worst
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Bisects a list of {iterm x y} across its longer side until each part holds at most size loads.
proc bisect_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [bisect_loads [lrange $sorted $half end] $size]]
}

# The timer's pin for an instance terminal; the database keeps the escapes of bus names in instance names.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {\\ \\\\} $name]]
  }
  if {[llength $pin] != 1} {
    error "SLEW no single timer pin for $name"
  }
  return $pin
}

proc repair_slew_on_extraction {target split_loads split_group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over [nets_over_slew $target]
  puts "SLEW [dict size $over] nets over $target ps on the extraction"
  set left 0
  dict for {name slew} $over {
    set net [$block findNet $name]
    set label [regsub -all {[^A-Za-z0-9_]+} $name _]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "SLEW left %s (%.1f ps): driven by a port" $name $slew]
      incr left
      continue
    }
    set inst [$driver getInst]
    set loads {}
    set held_loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getInst] isDoNotTouch]} {
        incr held_loads
        continue
      }
      lappend loads [list $iterm {*}[iterm_location $iterm]]
    }
    if {[llength $loads] >= $split_loads} {
      set buffer BUFx6f_ASAP7_75t_R
      set part 0
      foreach group [bisect_loads $loads $split_group] {
        set x [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] / $dbu}]
        set y [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group] / $dbu}]
        insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {sta_pin [lindex $load 0]}] \
          -location [list $x $y] -buffer_name eco_slew_${label}_$part -net_name eco_slew_${label}_$part
        incr part
      }
      puts [format "SLEW split %s (%.1f ps, %d loads, %d held) into %d groups behind %s" \
        $name $slew [llength $loads] $held_loads $part $buffer]
      continue
    }
    if {[$inst isDoNotTouch]} {
      puts [format "SLEW left %s (%.1f ps): its driver %s is held" $name $slew [$inst getName]]
      incr left
      continue
    }
    set master [$inst getMaster]
    set larger [larger_masters $master]
    if {[regexp {^BUFx} [$master getName]]} {
      set larger [lmap candidate $larger {expr {[regexp {^BUFx(12f|16f|24)_} [$candidate getName]] ? $candidate : [continue]}}]
    } else {
      set larger [lrange $larger 0 1]
    }
    if {[llength $larger]} {
      set new [lindex $larger end]
      $inst swapMaster $new
      puts [format "SLEW sized %s up from %s to %s for %.1f ps on %s" \
        [$inst getName] [$master getName] [$new getName] $slew $name]
      continue
    }
    if {$held_loads} {
      puts [format "SLEW left %s (%.1f ps): no larger %s, and a held load" $name $slew [$master getName]]
      incr left
      continue
    }
    lassign [iterm_location $driver] x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [lmap load $loads {sta_pin [lindex $load 0]}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_${label}_drive -net_name eco_slew_${label}_drive
    puts [format "SLEW buffered %s (%.1f ps) beside its driver %s" $name $slew [$master getName]]
  }
  puts "SLEW $left nets left over $target ps"
}
