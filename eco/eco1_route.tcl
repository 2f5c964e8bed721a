source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design eco1_4_repair.odb eco1_4_repair.sdc
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]

# DETAILED ROUTING
# The touched and repaired nets have guides and no wires; every other net keeps the released wires. The
# router runs with the flow's ECO retries (flow/eco_route.tcl): local tear-ups around pins without an access
# point, then a reroute of every signal net.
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
route_eco_nets {detailed_route -output_drc $::env(REPORTS_DIR)/eco1_5_route_drc.rpt -droute_end_iter 64 -verbose 1} \
  $route_tries $route_reach

# PORT NETS AND FILL
source $::env(FLOW_DIR)/port_nets.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/eco1_5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_5_route.sdc
puts "ECO1 ROUTE written"
