# PORT BUFFERS
# Scan ports are wired after the placer's port buffers, inputs under case analysis get none, and the tree
# builder leaves a clock port with one load unbuffered. Each such port gets a buffer beside its pin.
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

set block [ord::get_db_block]
set port_buffers {}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
}
puts "Buffered [llength $port_buffers] ports"
