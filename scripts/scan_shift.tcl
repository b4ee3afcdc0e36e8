# Netlist of a placed database for the scan shift simulation (SCAN_DB in, SCAN_NETLIST out)
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
