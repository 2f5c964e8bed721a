# SESSION
# Each session writes one part of the hand-off: the abstract and netlist (VIEW_STEP layout), the parasitics
# and timing model of one corner (corner), or the constraints of one mode (mode).
set step $::env(VIEW_STEP)
set views $::env(VIEW_DIR)

# LIBRARIES AND LAYOUT
set corners [switch $step {
  corner {list $::env(VIEW_CORNER)}
  mode {list slow fast}
  default {list}
}]
if {[llength $corners]} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach file $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEW_ODB)

# ABSTRACT AND NETLIST
# Taps, fill and decap cells have no signal pin and stay out of the netlist.
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/shrx.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/shrx.v
  puts "VIEWS layout written, [llength $physical] physical cell types left out of the netlist"
}

# PARASITICS
# The kit's extraction rules hold a single process corner, so model 0 serves the slow and the fast
# extraction alike.
if {$step eq "corner"} {
  set corner $::env(VIEW_CORNER)
  source flow/parasitics.tcl
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  write_spef $views/shrx_$corner.spef
  read_spef $views/shrx_$corner.spef

  # The timing model is written without the ports' driving cells, which write_timing_model would count
  # into every arc, and without source latency, which the integration adds.
  set view_without_drivers 1
  set ::clock_tree_built 1
  source flow/constraints/func.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -cell_name shrx -library_name shrx_$corner $views/shrx_$corner.lib

  # The ring macros have a typical view only, which this corner uses as well. The tree that sets every
  # arc of the model drives their clock pins, so the model is marked as an estimate in its header.
  set estimate "SHRX func mode, $corner corner, from the routed database and its own extraction.\
    Estimate: the fakeregfile_128x64 ring macros have a typical timing view only, used at this corner too.\
    Written without input drivers and without clock source latency."
  set handle [open $views/shrx_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regsub {comment\s*:\s*"";} $text "comment : \"$estimate\";" text]} {
    error "no comment attribute in the header of shrx_$corner.lib"
  }

  # The model gives the supply pins as inputs of no load. They become supply pins of the corner's voltage.
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text match voltage]} {
    error "no nom_voltage in the header of shrx_$corner.lib"
  }
  foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    set pin_pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
    if {![regsub $pin_pattern $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]} {
      error "no supply pin $supply in shrx_$corner.lib"
    }
    if {![regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map ($supply, $level);" text]} {
      error "no nom_voltage in shrx_$corner.lib"
    }
  }
  set handle [open $views/shrx_$corner.lib w]
  puts -nonewline $handle $text
  close $handle
  puts "VIEWS corner $corner written"
}

# MODE CONSTRAINTS
# The mode's SDC is read as the flow reads it and written out flat, so that the copy sources nothing.
# Its mean-arrival reference pins are chosen with both corners loaded.
if {$step eq "mode"} {
  set mode $::env(VIEW_MODE)
  foreach corner $corners {
    read_spef -corner $corner $views/shrx_$corner.spef
  }
  set ::clock_tree_built 1
  source flow/constraints/$mode.sdc
  write_sdc -no_timestamp $views/shrx_$mode.sdc.flat

  set handle [open $views/shrx_$mode.sdc.flat]
  set text [read $handle]
  close $handle
  set handle [open $views/shrx_$mode.sdc w]
  puts $handle "# SHRX $mode mode, written flat from flow/constraints/$mode.sdc on the routed netlist shrx.v."
  puts $handle "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files. Reference pins"
  puts $handle "# and case analysis name cells of shrx.v, so the file serves that netlist only."
  puts -nonewline $handle $text
  close $handle
  file delete $views/shrx_$mode.sdc.flat
  puts "VIEWS mode $mode written"
}
