# Netlist of a database

set odb $::env(CHECK_ODB)
set netlist $::env(CHECK_NETLIST)
set_thread_count $::env(THREADS)

# Write through a temporary file so that a failed session leaves no netlist
read_db $odb
write_verilog $netlist.tmp
file rename -force $netlist.tmp $netlist
puts "netlist: wrote $netlist from $odb"
