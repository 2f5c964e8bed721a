source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design eco1_4_repair.odb eco1_4_repair.sdc
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]

# DETAILED ROUTING
# The touched and repaired nets have guides and no wires; every other net keeps the released wires. Once
# the router has stopped on a pin without an access point, later runs in the same session did not recover
# (runs r11 and r12, where even a reroute of every signal net then ended at 163 violations), so a failed
# incremental run ends the session, and make starts a fresh one with ECO1_ROUTE_ALL=1 in which every signal
# net is torn up before the first router run (clean in the trials of r11's and r12's databases).
set handle [open $::env(RESULTS_DIR)/eco1_4_repair_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ECO1 ROUTE $unrouted of [llength $names] ECO nets to route"

set route_all [expr {[info exists ::env(ECO1_ROUTE_ALL)] && $::env(ECO1_ROUTE_ALL)}]
if {$route_all} {
  set signal_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? $net : [continue]}}]
  puts "ECO1 ROUTE the wires of all [llength $signal_nets] signal nets\
    ([eco_destroy_wires $signal_nets] with wires) torn up before the first router run"
}
set route_command {detailed_route -output_drc $::env(REPORTS_DIR)/eco1_5_route_drc.rpt -droute_end_iter 64 -verbose 1}
if {[catch {route_eco_nets $route_command 0 $route_reach} message]} {
  puts "ECO1 ROUTE [expr {$route_all ? {the reroute of every signal net} : {incremental routing}}] failed: $message"
  exit 1
}

# PORT NETS AND FILL
source $::env(FLOW_DIR)/port_nets.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/eco1_5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_5_route.sdc
puts "ECO1 ROUTE written"
