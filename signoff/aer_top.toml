include = "signoff/aer_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/aer_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/aer_top/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/aer_top/eco/6_final.gds"

[decks]
# The kit's extra rules are left out, as signoff's --release leaves them out for a design over
# 10,000 cells; on this die two of their parts ran over 3.5 hours without a verdict (runs R1, R3)
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/aer_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aer_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 24 bits (FRAME_PERIODS), and write data above a register's fields is ignored, as the interface note states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_held", "u_reg_if.core_ack"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.held_*", "u_reg_if.read_hold*"]
reason = "write flag, address, write data and read data are held by the handshake while the synchronized request or acknowledge is high"
