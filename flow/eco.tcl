source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# PORT BUFFERS
# Scan ports are wired after the port buffers are placed, inputs under case analysis get none, and the
# tree builder leaves a clock port with one load unbuffered. Each such port gets a buffer beside its pin.
proc port_loads {bterm} {
  set masters {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend masters [[[$iterm getInst] getMaster] getName]
  }
  return $masters
}

# A hold delay cell at a port is a buffer too.
proc buffered {bterm} {
  set masters [port_loads $bterm]
  set master [lindex $masters 0]
  return [expr {[llength $masters] == 1 && ([string match BUF* $master] || [string match HB* $master])}]
}

# Every cell's master and place before the changes, to find the nets that must be routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set port_buffers {}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
# The scan outputs take a delay cell, since their hold against the tester's strobe in shift is short.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] \
  [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1

remove_fillers
global_route -start_incremental

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [buffered $bterm]} {
    continue
  }
  set name [$bterm getName]
  set inner [$bterm getNet]
  set outer [odb::dbNet_create $block "[regsub -all {[][]} $name _]port"]
  $outer setSigType [$inner getSigType]
  $bterm connect $outer
  set master [expr {[string match scan_out* $name] ? $delay_master : $buffer_master}]
  set buffer [odb::dbInst_create $block $master "port_buffer_[llength $port_buffers]"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }

  # Start on the pin, pulled inside the core, and let legalization find the site.
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $core_x0), $core_x1 - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $core_y0), $core_y1 - 2 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
}
puts "Buffered [llength $port_buffers] ports"
global_connect

# LEGALIZATION
# A cell that is new, resized or moved loses the wiring of all its nets.
detailed_placement
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
check_placement -verbose

# ROUTING
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [llength $changed_nets] nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
