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

set changed_nets {}
set port_buffers {}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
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
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[llength $port_buffers]"]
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
  lappend changed_nets $inner $outer
}
puts "Buffered [llength $port_buffers] ports"
global_connect

# LEGALIZATION
# Only the new buffers should move, but a neighbour that detailed_placement moves loses its wiring too.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend changed_nets [$iterm getNet]
      }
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
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
