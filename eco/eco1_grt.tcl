source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_place.odb eco1_2_place.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/hooks/pre_global_route.tcl
set block [ord::get_db_block]

# TOUCHED NETS
# Every net whose pins the edits changed loses its wires and is routed again; the rest keep theirs.
set names [split [string trim [read [set handle [open $::env(RESULTS_DIR)/eco1_2_place_nets.txt]]]] "\n"]
close $handle
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO1 GRT touched net $name is not in the database"
  }
  lappend nets $net
}

# The router takes up in its incremental window only the nets whose pins it sees move, and the edits were
# made in sessions before it. Each touched net therefore loses its wires and guides and one of its pins
# before the window opens, and gets the pin back inside it.
set destroyed 0
set held_pins {}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net clearGuides
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  lappend held_pins [list $iterm $net]
}
global_route -start_incremental
foreach pair $held_pins {
  lassign $pair iterm net
  $iterm connect $net
}
puts "ECO1 GRT [llength $nets] touched nets, $destroyed with wires destroyed"
global_route -end_incremental -verbose

# Each touched net with two pins or more must have guides now.
set unrouted 0
foreach net $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "ECO1 GRT [$net getName] has no guides"
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO1 GRT $unrouted touched nets were not routed"
}

orfs_write_db $::env(RESULTS_DIR)/eco1_3_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_3_grt.sdc
file copy -force $::env(RESULTS_DIR)/eco1_2_place_nets.txt $::env(RESULTS_DIR)/eco1_3_grt_nets.txt
puts "ECO1 GRT written"
