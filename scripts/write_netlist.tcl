# Netlist of a placed level

puts "Reading $::env(NETLIST_DATABASE)"
read_db $::env(NETLIST_DATABASE)

puts "Writing $::env(NETLIST_FILE)"
write_verilog $::env(NETLIST_FILE)
