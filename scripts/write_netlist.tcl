# Placed netlist

read_db $::env(NETLIST_IN)
write_verilog $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT)"
