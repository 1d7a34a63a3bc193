read_db build/flow/results/ihp-sg13g2/aer_top/base/3_3_place_gp.odb
write_verilog build/checks/scan_flush.v
