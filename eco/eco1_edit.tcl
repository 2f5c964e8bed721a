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
# enable of the register whose input logic it shares, and follows that register in its chain.
set added_registers {}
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
  set register [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [db_name $name]]
  set output_net [$block findNet [db_name $net_name]]
  [$register findITerm QN] connect $output_net
  foreach pin {CLK SE} {
    set net [[$reference findITerm $pin] getNet]
    [$register findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }

  # The chain goes on from the reference register's output to one scan input, directly or through delay
  # cells of the shift hold repair; that first step is moved to the new register's output.
  set reference_output [[$reference findITerm QN] getNet]
  set next {}
  foreach iterm [$reference_output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load $iterm
    set hops 0
    while {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]] && $hops < 16} {
      set output [[$load getInst] findITerm Y]
      set loads [lmap other [[$output getNet] getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} {
        break
      }
      set load [lindex $loads 0]
      incr hops
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  foreach bterm [$reference_output getBTerms] {
    lappend next $bterm
  }
  if {[llength $next] != 1} {
    error "ECO1 EDIT the chain after $reference_name has [llength $next] continuations"
  }
  set continuation [lindex $next 0]
  $continuation disconnect
  $continuation connect $output_net
  [$register findITerm SI] connect $reference_output
  dict set touched [$reference_output getName] 1
  lappend added_registers $register
  puts "ECO1 EDIT register [$register getName] after [$reference getName], clock [[[$reference findITerm CLK] getNet] getName]"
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
    $added_registers] {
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
set new_names [concat $new_names [lmap register $added_registers {$register getName}]]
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

puts "ECO1 EDIT removed $removed cells, added $added_cells cells, [llength $added_registers] registers and\
  $new_ties tie cells; $added_nets new nets, $destroyed_nets nets destroyed, $reconnected register inputs\
  moved, [dict size $touched] nets touched"
orfs_write_db $::env(RESULTS_DIR)/eco1_1_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_1_edit.sdc
puts "ECO1 EDIT written"
