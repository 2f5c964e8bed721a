# Every register must be clocked and every endpoint timed. OpenSTA lists an endpoint whose only paths start at
# an input without input delay as unconstrained even where set_max_delay bounds it, so a listed endpoint
# passes when it has a setup slack. Registers behind a clock select show several clocks even where case
# analysis leaves one, and the static and asynchronous inputs have no input delay, so those two reports are
# left out.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set endpoints [sta::redirect_string_end]
  foreach line [split $endpoints "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin slack_max] in {"" INF}} {
      append report "unconstrained endpoint $name\n"
    }
  }

  if {[string trim $report] ne ""} {
    puts $report
    error "the constraints leave part of the design untimed"
  }
}

proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
}

# Tie cells stand on their loads' pins until placement, so the grid is checked once the cells are legal.
proc check_supply_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
