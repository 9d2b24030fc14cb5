# Database to netlist

read_db $::env(LMR_ODB)
write_verilog $::env(LMR_NETLIST)
puts "write netlist: $::env(LMR_NETLIST)"
