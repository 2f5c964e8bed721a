# PARASITIC ANNOTATION
# A driver whose net has no load, such as the output of a dummy load that the tree builder adds, carries no
# wire in the extraction. Such drivers are counted apart, so that only a driver with loads and no
# parasitics counts as a gap of the SPEF.
proc report_annotation_gaps {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set gaps 0
  set floating 0
  set lines [split $text "\n"]
  if {![regexp {Found (\d+) unannotated drivers} $text match listed]} {
    error "no annotation report"
  }
  set section ""
  foreach line $lines {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
      set section partial
      continue
    } elseif {[string match "Found * unannotated drivers*" $name]} {
      set section unannotated
      continue
    }
    if {$name eq "" || $section ne "unannotated"} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name is not a pin or port"
    }
    # An output that the netlist leaves open has a net of NULL.
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne "" && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads]} {
      incr gaps
    } else {
      incr floating
    }
  }
  if {$gaps + $floating != $listed} {
    error "the annotation report lists $listed unannotated drivers, of which [expr {$gaps + $floating}] were read"
  }
  regexp {Found (\d+) partially unannotated drivers} $text match partial
  puts "ANNOTATION unannotated $gaps floating $floating partial [expr {[info exists partial] ? $partial : 0}]"
}
