# A port must sit on the net of its own name, or the written netlist gives the name to the buffered side:
# the post-CTS port buffers of run r04 left each port on a net named NAMEport.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename "[regsub -all {[][]} $name _]buffered"
  }
  $net rename $name
  puts "Port $name on its own net"
}
