# ECO ROUTING RETRIES
# Exercises the retry loop of flow/eco_route.tcl on a placed database with a stand-in for the router:
#  1. a router that stops once on a pin without an access point, then routes: two tries, and the torn-up
#     nets hold the named pin's own net and nets of its neighbours;
#  2. a router that always stops so: the step fails after the set number of tries and a reroute of every
#     signal net, and names the pin;
#  3. a router that ends with violations left: the reroute of every signal net, then the step fails;
#  4. a router that prints no violation count: the step fails;
#  5. a router that stops on another error: the step fails at once with that error.
# Prints ECO ROUTE TEST PASS only when all of them behave so.
read_db $::env(ECO_TEST_ODB)
# ECO_ROUTE_SCRIPT names another copy of the step, to see the test fail on a broken one.
if {[info exists ::env(ECO_ROUTE_SCRIPT)]} {
  source $::env(ECO_ROUTE_SCRIPT)
} else {
  source flow/eco_route.tcl
}
set block [ord::get_db_block]

# A register with bus indices in its name, as in the rebuild's message, and its scan enable pin.
set target NULL
foreach inst [$block getInsts] {
  if {[string match {*\[*} [$inst getName]] && [$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} {
  puts "ECO ROUTE TEST FAIL: no scan register with bus indices in the database"
  exit 1
}
set pin_name "[$target getName]/SE"
set se_net [[$target findITerm SE] getNet]
puts "target pin $pin_name"

set failures 0
proc expect {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "ECO ROUTE TEST FAIL: $text"
    incr ::failures
  } else {
    puts "ok: $text"
  }
}

# 1. One stop, then success
set ::calls 0
proc router_once {} {
  incr ::calls
  if {$::calls == 1} {
    utl::error DRT 1231 "Pin $::pin_name does not have access point"
  }
  utl::info DRT 199 "  Number of violations = 0."
}
set tries [route_eco_nets router_once 3 0.5]
expect {$tries == 2} "a router that stops once routes on try 2 (got $tries)"
set nets [eco_nets_near [eco_pins_without_access "\[ERROR DRT-1231\] Pin $pin_name does not have access point"] 0.5]
expect {[lsearch -exact $nets $se_net] >= 0} "the named pin's own net is torn up"
expect {[llength $nets] > 1} "nets of neighbours are torn up as well ([llength $nets] nets)"

# 2. Always stops on the pin
set ::calls 0
proc router_never {} {
  incr ::calls
  utl::error DRT 1231 "Pin $::pin_name does not have access point"
}
set failed [catch {route_eco_nets router_never 2 0.5} message]
expect {$failed && [string first "after 2 tries and a reroute" $message] >= 0 && [string first $pin_name $message] >= 0} \
  "a router that always stops fails the step after 2 tries and a full reroute, naming the pin ($message)"
expect {$::calls == 3} "the router ran three times ($::calls)"
expect {[string match "tear-up of all * signal nets" $::eco_route_last]} "the last try follows a tear-up of every signal net ($::eco_route_last)"

# 3. A router that ends with violations left: the reroute of every signal net, then a failure
set ::calls 0
proc router_dirty {} {
  incr ::calls
  utl::info DRT 199 "  Number of violations = 163."
}
set failed [catch {route_eco_nets router_dirty 2 0.5} message]
expect {$failed && [string first "163 violations left after a reroute" $message] >= 0 && $::calls == 2 &&
  [string match "tear-up of all * signal nets" $::eco_route_last]} \
  "violations left lead to the reroute of every signal net, then fail the step ($::calls runs, $message)"

# 4. A router that prints no count fails the step
proc router_silent {} {}
set failed [catch {route_eco_nets router_silent 2 0.5} message]
expect {$failed && [string first "no violation count" $message] >= 0} "a router without a count fails the step ($message)"

# 5. Another error
proc router_other {} {
  utl::error DRT 1 "some other failure"
}
set ::calls 0
set failed [catch {route_eco_nets router_other 3 0.5} message]
expect {$failed && [string first "stopped on try 1" $message] >= 0} "another router error fails at once ($message)"

# A name the database does not hold is an error, not a silent skip.
set failed [catch {eco_nets_near {{no_such_cell SE}} 0.5} message]
expect {$failed} "a pin of an unknown cell is an error ($message)"

if {$failures} {
  puts "ECO ROUTE TEST FAILED: $failures"
  exit 1
}
puts "ECO ROUTE TEST PASS"
