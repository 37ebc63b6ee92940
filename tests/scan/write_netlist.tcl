# Verilog netlist of a placed or routed database, for the scan shift check
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
