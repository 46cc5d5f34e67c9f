# Stitched netlist for the scan shift simulation
set_thread_count 1
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"
