# CONTROLLER SELECTS
# Each fast controller chooses between its own clock and scan_clk with an AO22. The select flop changes only
# while both clocks are stopped, so within one mode it is a constant: the functional side in func and capture,
# scan_clk in shift. In each AND pair of the AO22 the pin traced to a clock port tells the side of the other.
# The value is set where the select net is driven: OpenSTA leaves the AO22's arcs enabled when the value
# is set on its input pin alone.
set selects [get_cells -hierarchical -filter "ref_name =~ AO22*" *clock_control*u_ao22]
if {[llength $selects] != 2} {
  error "expected the selects of the two clock controllers, found [llength $selects]"
}
set clock_port_names {dsp_clk tone_clk scan_clk}
foreach select $selects {
  set name [get_full_name $select]
  foreach pair {{A1 A2} {B1 B2}} {
    set sides {}
    foreach {clock_pin select_pin} [concat $pair [lreverse $pair]] {
      set sources {}
      foreach source [get_fanin -flat -startpoints_only -to [get_pins $name/$clock_pin]] {
        lappend sources [get_full_name $source]
      }
      set clock_ports [lmap port $sources {expr {$port in $clock_port_names ? $port : [continue]}}]
      if {[llength $clock_ports]} {
        lappend sides [list $select_pin [expr {"scan_clk" in $clock_ports}]]
      }
    }
    if {[llength $sides] != 1} {
      error "$name: expected one clock in the pair $pair"
    }
    lassign [lindex $sides 0] select_pin scan_side
    set select_net [get_nets -of_objects [get_pins $name/$select_pin]]
    set driver [get_pins -of_objects $select_net -filter "direction == output"]
    # The scan_clk side of the select is open only in shift.
    set_case_analysis [expr {$scan_side == ($sdc_mode eq "shift")}] $driver
  }
}
