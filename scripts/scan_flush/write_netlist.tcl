read_db $::env(SCAN_FLUSH_DB)
write_verilog $::env(SCAN_FLUSH_NETLIST)
