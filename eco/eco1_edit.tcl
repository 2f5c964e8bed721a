source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Database names escape the brackets of bus indices that the netlists write plainly.
proc db_name {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO1 EDIT instance $name not found"
}

proc find_iterm {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO1 EDIT $name has no pin $pin"
  }
  return $iterm
}

# The net that a patch reference names: a new net, the net on a kept instance's pin, a port's net, or a tie
# cell of its own beside the load.
proc reference_net {words load} {
  global block db new_ties
  set kind [lindex $words 0]
  switch $kind {
    new {
      set net [$block findNet [db_name [lindex $words 1]]]
    }
    instance {
      set net [[find_iterm [lindex $words 1] [lindex $words 2]] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $words 1]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    constant {
      set master [$db findMaster [expr {[lindex $words 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master "eco1_tie_[incr new_ties]"]
      set net [odb::dbNet_create $block "eco1_tie_net_$new_ties"]
      [$tie findITerm [expr {[lindex $words 1] ? "H" : "L"}]] connect $net
    }
    default {
      error "ECO1 EDIT unknown reference $words for $load"
    }
  }
  if {$net eq "NULL"} {
    error "ECO1 EDIT reference $words for $load has no net"
  }
  return $net
}

set patch [open $::env(ECO1_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch
set new_ties 0

# Load pins of every net before the edits, against which the place step measures the loads that the patch adds
set loads_before {}
foreach net [$block getNets] {
  dict set loads_before [$net getName] [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}
set touched {}

# RELEASED CHAINS
# Each chain of the flow (flow/scan.tcl, which gives the chains of each clock in port order), traced from its
# scan output back to its scan input, and the net at its end where the path to the scan output leaves the
# functional logic, with the first pin of that path.
source $::env(FLOW_DIR)/scan.tcl

proc cell_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc scan_path_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc chain_flops {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set flops {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[scan_path_cell $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "ECO1 EDIT chain $port passes through [$inst getName]"
    }
    if {$net eq "NULL" || [llength $flops] > 100000} {
      error "ECO1 EDIT chain $port is broken at [$inst getName]"
    }
  }
  if {[lmap bterm [$net getBTerms] {$bterm getName}] ne [list "scan_in\[$port\]"]} {
    error "ECO1 EDIT chain $port does not start at scan_in\[$port\]"
  }
  return [lreverse $flops]
}

proc chain_tail {port} {
  set continuation [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
  set net [$continuation getNet]
  set cells 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && [scan_path_cell [$driver getInst]] &&
      [llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 1} {
    set continuation [[$driver getInst] findITerm A]
    set net [$continuation getNet]
    incr cells
  }
  if {!$cells} {
    error "ECO1 EDIT scan_out\[$port\] has no cell of its own after its chain's last flop"
  }
  return [list $net $continuation]
}

set register_clocks {}
foreach {clock count} $scan_chains_per_clock {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    dict set register_clocks [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set chain_clocks {}
set released_chains {}
set chain_tails {}
set port 0
foreach {clock count} $scan_chains_per_clock {
  for {set i 0} {$i < $count} {incr i} {
    set flops [chain_flops $port]
    set last [[lindex $flops end] getName]
    if {![dict exists $register_clocks $last] || [dict get $register_clocks $last] ne $clock} {
      error "ECO1 EDIT chain $port ends on $last, which is not on $clock"
    }
    dict set chain_clocks $port $clock
    dict set released_chains $port $flops
    dict set chain_tails $port [chain_tail $port]
    puts "ECO1 EDIT released chain $port on $clock: [llength $flops] flops, last $last"
    incr port
  }
}
set scan_pins {}

# OLD CONES
# Cells that only the changed registers read go, with every net that is left without pins.
set removed 0
foreach line $lines {
  if {[lindex $line 0] ne "remove"} {
    continue
  }
  set inst [find_instance [lindex $line 1]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# NEW NETS AND CELLS
set added_nets 0
foreach line $lines {
  if {[lindex $line 0] eq "net"} {
    odb::dbNet_create $block [db_name [lindex $line 1]]
    dict set touched [db_name [lindex $line 1]] 1
    incr added_nets
  }
}

set added_cells 0
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line kind name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO1 EDIT no master $master_name"
  }
  odb::dbInst_create $block $master [db_name $name]
  incr added_cells
}

# NEW REGISTERS
# Each new register is a scan flop like the flow's own (flow/scan.tcl), on the leaf clock net and the scan
# enable of the register whose input logic it shares. Its scan input is stitched below, at a chain's end.
set added_registers {}
set references {}
foreach line $lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line kind name master_name output net_name reference_name
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor] || $output ne "QN"} {
    error "ECO1 EDIT register $name is a $master_name, which has no scan flop in the flow"
  }
  set reference [find_instance $reference_name]
  if {![string match SDFH* [[$reference getMaster] getName]]} {
    error "ECO1 EDIT register $reference_name is no scan flop"
  }
  if {![dict exists $register_clocks [$reference getName]]} {
    error "ECO1 EDIT register $reference_name is on none of the chains' clocks"
  }
  set register [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [db_name $name]]
  set output_net [$block findNet [db_name $net_name]]
  [$register findITerm QN] connect $output_net
  foreach pin {CLK SE} {
    set net [[$reference findITerm $pin] getNet]
    [$register findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added_registers $register
  dict set references [$register getName] $reference
}

# CHAIN ENDS
# The new registers go to the ends of the chains of their clock, after each chain's last flop and ahead of
# the cells that the flow put between it and the scan output (hold cells, port buffer), which then follow
# the last new register. The chains keep their ports and their released order. Each register goes to the
# chain that is shortest at that point, ties to the chain whose end is nearest to the new registers. The
# chains then take the registers in order of x, by the place of the register whose logic each shares, and
# each chain runs from its end to the nearest of its own in turn, so that the scan wire stays short.
#
# The way to the new registers and back is 50 to 150 um, and both of its ends are functional nets (the last
# flop's output and a round bit's, which feeds the accumulate). Hung on them directly, the round trip put
# setup at -175.8 ps at global route, against -66.3 ps with the new registers in mid-chain, and gave
# round_bit[4] 445 ps of slew. Each way therefore has a buffer of its own, which the place step puts beside
# the net that it leaves, so that the functional nets see one input pin.
proc scan_buffer {name input} {
  global block db touched scan_buffers
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  dict set touched [$input getName] 1
  dict set touched [$output getName] 1
  lappend scan_buffers $buffer
  return $output
}

set scan_buffers {}
set clocks [lsort -unique [lmap register $added_registers {
  dict get $register_clocks [[dict get $references [$register getName]] getName]}]]
if {[llength $clocks] != 1} {
  error "ECO1 EDIT the new registers are on the clocks $clocks"
}
set clock [lindex $clocks 0]
set ports [dict keys [dict filter $chain_clocks value $clock]]
set reference_places [lmap register $added_registers {cell_place [dict get $references [$register getName]]}]
set middle [list [expr {[tcl::mathop::+ {*}[lmap place $reference_places {lindex $place 0}]] / [llength $reference_places]}] \
  [expr {[tcl::mathop::+ {*}[lmap place $reference_places {lindex $place 1}]] / [llength $reference_places]}]]

set ends {}
foreach port $ports {
  lassign [dict get $chain_tails $port] branch continuation
  set first [cell_place [[$branch getFirstOutput] getInst]]
  set second [cell_place [$continuation getInst]]
  dict set ends $port [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
    [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
}
set by_distance [lmap entry [lsort -integer -index 1 [lmap port $ports {
  list $port [place_distance [dict get $ends $port] $middle]}]] {lindex $entry 0}]
set counts {}
set stitched {}
foreach port $ports {
  dict set counts $port 0
  dict set stitched $port {}
}
foreach register $added_registers {
  set shortest [lindex [lsort -integer -index 1 [lmap port $by_distance {
    list $port [expr {[llength [dict get $released_chains $port]] + [dict get $counts $port]}]}]] 0 0]
  dict incr counts $shortest
}

set by_x [lmap entry [lsort -integer -index 1 [lmap register $added_registers {
  list $register [lindex [cell_place [dict get $references [$register getName]]] 0]}]] {lindex $entry 0}]
set taken 0
foreach port [lmap entry [lsort -integer -index 1 [lmap port $ports {list $port [lindex [dict get $ends $port] 0]}]] {
    lindex $entry 0}] {
  if {![dict get $counts $port]} {
    continue
  }
  set group [lrange $by_x $taken [expr {$taken + [dict get $counts $port] - 1}]]
  incr taken [dict get $counts $port]
  lassign [dict get $chain_tails $port] branch continuation
  set here [cell_place [[$branch getFirstOutput] getInst]]
  set order {}
  while {[llength $group]} {
    set next [lindex [lsort -integer -index 1 [lmap register $group {
      list $register [place_distance [cell_place [dict get $references [$register getName]]] $here]}]] 0 0]
    lappend order $next
    set group [lsearch -all -inline -not -exact $group $next]
    set here [cell_place [dict get $references [$next getName]]]
  }

  set previous [scan_buffer eco1_scan_${port}_out $branch]
  foreach register $order {
    [$register findITerm SI] connect $previous
    lappend scan_pins "[$register getName] SI"
    set previous [[$register findITerm QN] getNet]
  }
  set previous [scan_buffer eco1_scan_${port}_back $previous]
  $continuation disconnect
  $continuation connect $previous
  lappend scan_pins "[[$continuation getInst] getName] [[$continuation getMTerm] getName]"
  dict set stitched $port $order
}

foreach port $ports {
  set before [llength [dict get $released_chains $port]]
  set after [expr {$before + [dict get $counts $port]}]
  set position $before
  foreach register [dict get $stitched $port] {
    puts "ECO1 EDIT register [$register getName] on chain $port ($clock) at position [incr position],\
      chain $before flops before and $after after, clock [[[$register findITerm CLK] getNet] getName]"
  }
  puts "ECO1 EDIT chain $port ($clock): $before flops before, $after after"
}

# CONNECTIONS
# New cells' pins, and the inputs of the changed registers, which leave their old nets.
set reconnected 0
foreach line $lines {
  switch [lindex $line 0] {
    connect {
      set iterm [find_iterm [lindex $line 1] [lindex $line 2]]
      set net [reference_net [lrange $line 3 end] "[lindex $line 1]/[lindex $line 2]"]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    input {
      set iterm [find_iterm [lindex $line 1] [lindex $line 2]]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      set net [reference_net [lrange $line 3 end] "[lindex $line 1]/[lindex $line 2]"]
      $iterm connect $net
      dict set touched [$net getName] 1
      incr reconnected
    }
  }
}

# Nets that the edits left without any pin
set gone {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    lappend gone $name
  }
}
set destroyed_nets [llength $gone]

# CHECKS
# Every touched net has exactly one driver and some load, and every signal input of a new cell is connected.
set errors 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$drivers != 1 || $loads < 1} {
    puts "ECO1 EDIT net $name has $drivers drivers and $loads loads"
    incr errors
  }
}
foreach inst [concat [lmap line $lines {expr {[lindex $line 0] eq "cell" ? [find_instance [lindex $line 1]] : [continue]}}] \
    $added_registers $scan_buffers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "ECO1 EDIT [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr errors
    }
  }
}
if {$errors} {
  error "ECO1 EDIT $errors connection errors"
}

global_connect

# The touched nets, which are routed again, with their load pins before the edits, and the removed ones, whose
# extraction is dropped too
set touched_file [open $::env(RESULTS_DIR)/eco1_1_edit_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
set loads_file [open $::env(RESULTS_DIR)/eco1_1_edit_loads.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $loads_before $name]} {
    puts $loads_file "$name [dict get $loads_before $name]"
  }
}
close $loads_file
set gone_file [open $::env(RESULTS_DIR)/eco1_1_edit_gone_nets.txt w]
puts $gone_file [join $gone "\n"]
close $gone_file

# The new cells, and the registers whose data input the ECO changed or added
set new_names [lmap line $lines {expr {[lindex $line 0] eq "cell" ? [db_name [lindex $line 1]] : [continue]}}]
set new_names [concat $new_names [lmap inst [concat $added_registers $scan_buffers] {$inst getName}]]
for {set tie 1} {$tie <= $new_ties} {incr tie} {
  lappend new_names "eco1_tie_$tie"
}
set cells_file [open $::env(RESULTS_DIR)/eco1_1_edit_cells.txt w]
puts $cells_file [join $new_names "\n"]
close $cells_file
set changed_names [lmap line $lines {expr {[lindex $line 0] eq "input" ? [[find_instance [lindex $line 1]] getName] : [continue]}}]
set registers_file [open $::env(RESULTS_DIR)/eco1_1_edit_registers.txt w]
puts $registers_file [join [concat $changed_names [lmap register $added_registers {$register getName}]] "\n"]
close $registers_file

# The chains in the flow's report format, for the scan checks, and the pins that the stitching connected,
# which the place step leaves out of the start places
set chains_file [open $::env(RESULTS_DIR)/eco1_1_edit_scan_chains.txt w]
dict for {port flops} $released_chains {
  if {[dict exists $stitched $port]} {
    lappend flops {*}[dict get $stitched $port]
  }
  foreach inst $flops {
    puts $chains_file "$port [dict get $chain_clocks $port] [$inst getName]"
  }
}
close $chains_file
set scan_file [open $::env(RESULTS_DIR)/eco1_1_edit_scan_pins.txt w]
puts $scan_file [join $scan_pins "\n"]
close $scan_file

puts "ECO1 EDIT removed $removed cells, added $added_cells cells, [llength $added_registers] registers,\
  [llength $scan_buffers] scan buffers and $new_ties tie cells; $added_nets new nets, $destroyed_nets nets destroyed, $reconnected register inputs\
  moved, [dict size $touched] nets touched"
orfs_write_db $::env(RESULTS_DIR)/eco1_1_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_1_edit.sdc
puts "ECO1 EDIT written"
