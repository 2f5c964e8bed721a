# CLOCK ROOTS
# Each fast controller (select, branch gates and its own flops) is placed at the middle of its domain's
# registers, and its clock comes from the pin through one SLVT driver beside the pin. The trunk nets carry a
# rule of triple width and triple spacing, and the router keeps every clock net above the leaves on M6 and M7
# (flow/hooks/pre_global_route.tcl). At about 4 ohm/um for a triple-width M6 or M7 wire, the 200 um from a
# pin to the middle of the core add some 20 ps, less than a repeater would, so a repeater is only placed
# every 300 um and none of the trunks here gets one. Left to the placer, the selects sat between the
# west clock pins and the north scan_clk pin, and in run r04 about 135 ps passed before the dsp select.
# ORFS sources hooks inside a procedure, so the settings that the procedures below read are global.
global block dbu trunk_master trunk_spacing core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_spacing [expr {300 * $dbu}]
# The rule covers M6 and M7 alone. Taken on every layer, it widened the M5 landings of the trunks' via stacks,
# and detailed routing of run r06 stalled on 30 Rect Only violations on M5. The width is three times the
# least, since the kit forbids an even multiple on M6 and M7 (rules M6.W.3 and M7.W.3 at the scan_clk
# trunk of run r08). The spacing is three times the least as well: the kit's spacing table asks 72 nm beside
# a wire wider than 33 nm, and at twice the least (64 nm) run r13 left a signal wire 64 nm from the scan_clk
# trunk on M6 (rule Metal_Spacing/M6 of the sign-off). Beside a trunk on the 64 nm track pitch, 72 nm and
# 96 nm both bar the two nearest tracks on each side, where 64 nm barred one.
create_ndr -name clock_trunk -spacing {M6:M7 *3} -width {M6:M7 *3}

# The scan_clk trunks keep the least width. Their three start buffers share one spot at the north pin,
# and there runs r13 and r15 left signal wires 64 nm from the triple-width wire where it leaves a
# buffer, which sign-off flagged against the 72 nm due beside a wide wire and the router's own check
# did not. At the least width no wide-wire spacing applies, and the shift clock has slack enough for
# the added resistance.
create_ndr -name scan_trunk -spacing {M6:M7 *3}

proc clock_root_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

proc clock_root_center {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc clock_root_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_root_port_pin {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] is not on [$net getName]"
}

proc clock_root_clamp {x y} {
  global core dbu
  set margin [expr {4 * $dbu}]
  return [list [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]]
}

# The root between two straps of the grid, in x between M7 straps and in y between M6 straps. At three times
# the least spacing a trunk bars five tracks, and where the dsp trunk landed 0.75 um from the VSS strap on M7
# at x = 111.5 um (0.54 um wide), among the tree's other clock nets of the root, global routing could not
# place them all (run r14: overflow on M6 and M7 in three cells at the dsp controller, the same with the
# layers' reserve lowered). So the root goes to the middle of the gap between the straps on either side of
# it, or of the nearer gap where it lies on a strap. On this grid that moves the dsp root by 1.7 um in x
# and 0.7 um in y, and the tone root by 1.1 and 2.4 um.
proc clock_root_between_straps {value layer axis} {
  global block dbu
  set edges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend edges [expr {$axis eq "x" ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
        }
      }
    }
  }
  # Straps that touch or overlap are one, and a gap under 2 um (between the two rails of a pair) is none.
  set merged {}
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + 2 * $dbu} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set best ""
  for {set index 1} {$index < [llength $merged]} {incr index} {
    set low [lindex $merged [expr {$index - 1}] 1]
    set high [lindex $merged $index 0]
    set distance [expr {$value < $low ? $low - $value : ($value > $high ? $value - $high : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {($low + $high) / 2}]]
    }
  }
  if {$best eq ""} {
    error "clock root: no gap between straps on $layer"
  }
  return [lindex $best 1]
}

# Buffers a clock from its source net along the path to a point, first across and then up or down, and
# hands the given loads to the last buffer. Returns the new nets.
proc clock_root_trunk {source_net name from_x from_y to_x to_y loads} {
  global block trunk_master trunk_spacing
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$across + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($length) / $trunk_spacing)))}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $across} {
      set x [expr {$from_x + ($to_x > $from_x ? $distance : -$distance)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($distance - $across)}]
    }
    set buffer [odb::dbInst_create $block $trunk_master "${name}_buffer_$index"]
    set net [odb::dbNet_create $block "${name}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend nets $net
    set source_net $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source_net
  }
  return $nets
}

set core [$block getCoreArea]
set trunk_nets {}
set ::clock_select_buffers {}
set ::clock_select_buffer BUFx16f_ASAP7_75t_SL
set ::clock_gate_master ICGx4_ASAP7_75t_SL
set ::clock_root_gates {}
foreach {domain pin} {dsp dsp_clk tone tone_clk} {
  set select [$block findInst "u_${domain}_clock_control.u_clock_mux.u_ao22"]
  set gates {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "u_${domain}_clock_control.branch*.u_clock_gate.u_icg" [$inst getName]]} {
      lappend gates $inst
      lappend registers {*}[clock_root_registers [[$inst findITerm GCLK] getNet]]
    }
  }
  lassign [clock_root_clamp {*}[clock_root_center $registers]] root_x root_y
  set centre [list $root_x $root_y]
  set root_x [clock_root_between_straps $root_x M7 x]
  set root_y [clock_root_between_straps $root_y M6 y]
  puts [format "%s: root moved from (%.3f, %.3f) to (%.3f, %.3f) um, between the straps of M7 and M6" $pin \
    {*}[lmap value [concat $centre $root_x $root_y] {expr {double($value) / $dbu}}]]
  set roots($domain) [list $root_x $root_y $select]
  lappend ::clock_root_gates {*}$gates

  # CONTROLLER AT THE ROOT
  set port_net [[$block findBTerm $pin] getNet]
  set loads [clock_root_loads $port_net]
  foreach inst [concat [list $select] $gates [lmap iterm $loads {$iterm getInst}]] {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
  }

  # SELECT OUTPUT
  # The AO22x2 select is the weakest cell on the path. Driving six gates it took 57 ps with 85 ps of output
  # slew in run r08, so a select with more than one gate drives them through a buffer of its own, and the
  # gates are taken from ICGx2 to ICGx4 for the sharper edge into the trees.
  if {[llength $gates] > 1} {
    set select_net [[$select findITerm Y] getNet]
    set select_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_select_buffer] "${pin}_select_buffer"]
    set buffered_net [odb::dbNet_create $block "${pin}_selected"]
    $buffered_net setSigType CLOCK
    foreach iterm [clock_root_loads $select_net] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$select_buffer findITerm A] connect $select_net
    [$select_buffer findITerm Y] connect $buffered_net
    $select_buffer setLocation $root_x $root_y
    $select_buffer setPlacementStatus PLACED
    lappend ::clock_select_buffers $select_buffer
  }
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $::clock_gate_master]
  }

  # TRUNK
  # The router keeps a clock net on M6 and M7 only if it reaches no register, so the controller's flops get
  # a buffer of their own at the root and the trunk ends on that buffer and the select alone.
  set flops [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]}}]
  set flop_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] "${pin}_controller_buffer"]
  set flop_net [odb::dbNet_create $block "${pin}_controller"]
  $flop_net setSigType CLOCK
  [$flop_buffer findITerm Y] connect $flop_net
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $flop_net
  }
  $flop_buffer setLocation $root_x $root_y
  $flop_buffer setPlacementStatus PLACED
  set loads [list [$select findITerm [clock_root_port_pin $select $port_net]] [$flop_buffer findITerm A]]
  lassign [[$block findBTerm $pin] getFirstPinLocation] found pin_x pin_y
  lassign [clock_root_clamp $pin_x $pin_y] start_x start_y
  lappend trunk_nets {*}[clock_root_trunk $port_net "${pin}_trunk" $start_x $start_y $root_x $root_y $loads]
  puts [format "%s: %d registers, controller at (%.1f, %.1f) um" $pin [llength $registers] \
    [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
}

# SCAN CLOCK
# A trunk of its own from the north pin to each select.
set scan_net [[$block findBTerm scan_clk] getNet]
lassign [[$block findBTerm scan_clk] getFirstPinLocation] found pin_x pin_y
lassign [clock_root_clamp $pin_x $pin_y] start_x start_y
foreach iterm [clock_root_loads $scan_net] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set name "scan_clk_trunk_[lindex [split [$inst getName] _] 1]"
  lappend trunk_nets {*}[clock_root_trunk $scan_net $name $start_x $start_y $x $y [list $iterm]]
}

foreach net $trunk_nets {
  set rule [expr {[string match scan_clk_* [$net getName]] ? "scan_trunk" : "clock_trunk"}]
  assign_ndr -ndr $rule -net [$net getName]
}

# GATE ENABLES
# A gate now stands away from the logic that drives its enable, and repair after routing cannot buffer in
# front of a gate that is held (RSZ-3006 on the tone gate's enable in run r05). Each enable therefore gets a
# buffer beside its gate, and the long wire ends on that buffer, which repair may treat as any other load.
set enable_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach gate $::clock_root_gates {
  set enable [$gate findITerm ENA]
  set source [$enable getNet]
  set name [regsub -all {[][\\.]+} [$gate getName] _]
  set buffer [odb::dbInst_create $block $enable_master "${name}_enable_buffer"]
  set net [odb::dbNet_create $block "${name}_enable"]
  $enable disconnect
  $enable connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

# LEGAL PLACES
# The controllers and trunk buffers are legalized once and then held, so that the tree builder and the
# later legalizations leave them where they are.
detailed_placement
set held 0
foreach net $trunk_nets {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
  incr held
}
foreach domain {dsp tone} {
  lassign $roots($domain) root_x root_y select
  $select setPlacementStatus FIRM
}
foreach inst [concat $::clock_root_gates $::clock_select_buffers] {
  $inst setPlacementStatus FIRM
}
puts "Built [llength $trunk_nets] clock trunk nets"

# TREES BELOW THE GATES
# The tree builder gets only the nets below the gates and the cfg select, so the trunks stay as built. It
# does not find a net whose name holds escaped brackets, so such a net takes its gate's branch number.
foreach gate $::clock_root_gates {
  set net [[$gate findITerm GCLK] getNet]
  if {[string first "\\" [$net getName]] >= 0} {
    regexp {u_([a-z]+)_clock_control\.branch\\\[([0-9]+)\\\]} [$gate getName] match domain branch
    $net rename "${domain}_branch_clock_$branch"
  }
}
set tree_nets [lmap gate $::clock_root_gates {[[$gate findITerm GCLK] getNet] getName}]
lappend tree_nets [[[[$block findInst u_cfg_clock_mux.u_ao22] findITerm Y] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "Tree nets: $tree_nets"
