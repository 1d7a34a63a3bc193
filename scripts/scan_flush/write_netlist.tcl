read_db $::env(SCAN_FLUSH_DB)
write_verilog build/checks/scan_flush.v
