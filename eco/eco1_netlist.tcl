read_db $::env(ECO1_ODB)
write_verilog $::env(ECO1_NETLIST)
puts "ECO1 NETLIST written"
