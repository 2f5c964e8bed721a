# ECO ROUTING WITH RETRIES
# The ECO legalizes its new and changed cells beside cells whose wiring it keeps, and routes only the nets
# that it has torn up. A clean rebuild of release 1.0 stopped in this step, after the router had brought 787
# violations down to 90:
#   [ERROR DRT-1231] Pin u_mimo_update.correlation\[0\]\[36\]$_DFF_P_/SE does not have access point
# The register named there had not been changed, and its net had kept its wires. Two measures follow:
#  - legalization pads every new, resized or moved cell by one site on each side (pad_changed_cells), so
#    that no such cell abuts a kept cell and takes the access of its pins;
#  - the router runs up to route_tries times. When it stops on pins without an access point, the wires of
#    those pins' nets, and of the nets of every cell within route_reach of them, are destroyed, and the
#    router runs again on the new set;
#  - the router stops so inside a routing window whose box holds part of a pin but none of its access
#    points, in its second optimization iteration, on nets that the ECO did not touch. In run r11 the
#    first pass stopped so on two tries, each on another pin (u_tone_condition.square_carry_reg[9] SI,
#    then u_mimo_filter.lane[3].u_lane.replica[125] D). After route_tries such stops the wires of every
#    signal net are destroyed, the routing guides and the clock wires kept, and the router routes them
#    all once more, as a stage's first detailed routing does (about 45 minutes);
#  - a stop on anything else, or on pins without access after that, fails the step with the pins' names.
# In runs r11 and r12 every try after a stop, the reroute of all nets included, ended at the same 163
# violations, so the ECO now tears up every signal net itself and calls route_eco_nets with no local tries.

set route_tries 2
set route_reach 0.5

# The database instance that a router message names; the router prints the database's own name, which
# keeps the escapes of bus indices.
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name] [regsub -all {([][])} [string map {\\ {}} $name] {\\\1}]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Pins that the router names as having no access point, as {instance terminal} pairs.
proc eco_pins_without_access {text} {
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    lappend pins [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
  }
  return [lsort -unique $pins]
}

# Signal nets of the cells within reach (um) of the named instances, and the named pins' own nets. Clock
# nets of neighbours are kept, since rerouting them moves the tree's arrivals; a named pin's own clock net is
# not.
proc eco_nets_near {pins reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  set boxes {}
  set nets {}
  foreach pair $pins {
    lassign $pair name terminal
    set inst [eco_find_inst $name]
    if {$inst eq "NULL"} {
      error "ECO ROUTE the router named $name/$terminal, which is not in the database"
    }
    set iterm [$inst findITerm $terminal]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  # By name, so that the order does not follow the handles' memory addresses
  return [lmap name [lsort -unique [lmap net $nets {$net getName}]] {$block findNet $name}]
}

proc eco_destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# One padding site on each side of every cell that the ECO has added, resized or moved; set to 0 again with
# pad 0 after legalization.
proc pad_changed_cells {insts pad} {
  foreach inst $insts {
    dpl::set_padding_inst $inst $pad $pad
  }
}

# The router on the torn-up nets, with retries as described above. route_command is the router call.
proc route_eco_nets {route_command tries reach} {
  # What the last stop led to, for the record and the test
  set ::eco_route_last ""
  for {set try 1} {$try <= $tries + 1} {incr try} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $route_command} message]
    set text [utl::teeStringEnd]
    set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
    set left [expr {[llength $counts] ? [lindex $counts end] : -1}]
    if {!$failed && $left < 0} {
      error "ECO ROUTE the router printed no violation count on try $try"
    }
    if {!$failed && $left == 0} {
      puts "ECO ROUTE routed on try $try"
      return $try
    }
    if {!$failed} {
      # The router ended without a stop but left violations (run r11: 163, unchanged over 58 iterations,
      # after two local tear-ups). Only the reroute of every signal net is left to try.
      set pins {}
      set names "$left violations left"
      if {$try > $tries} {
        error "ECO ROUTE $left violations left after a reroute of every signal net"
      }
      set try $tries
    } else {
      set pins [eco_pins_without_access $text]
      if {![llength $pins]} {
        error "ECO ROUTE the router stopped on try $try: $message"
      }
      set names [join [lmap pair $pins {join $pair /}] ", "]
    }
    if {$try > $tries} {
      error "ECO ROUTE pins without an access point after $tries tries and a reroute of every signal net: $names"
    }
    if {$try < $tries} {
      set nets [eco_nets_near $pins $reach]
      set destroyed [eco_destroy_wires $nets]
      set ::eco_route_last "local tear-up of [llength $nets] nets"
      puts "ECO ROUTE try $try stopped on pins without an access point: $names;\
        [llength $nets] nets within $reach um, $destroyed of them with wires, torn up for try [expr {$try + 1}]"
    } else {
      set nets [lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] eq "SIGNAL" ? $net : [continue]}}]
      set destroyed [eco_destroy_wires $nets]
      set ::eco_route_last "tear-up of all [llength $nets] signal nets"
      puts "ECO ROUTE try $try ended with $names; the wires of all\
        [llength $nets] signal nets ($destroyed with wires) torn up for try [expr {$try + 1}], guides and clock wires kept"
    }
  }
}
