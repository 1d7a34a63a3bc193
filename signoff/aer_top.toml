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

# FAULTS
# Each of the project's own checks fails once on a damaged copy of this block's own build. The checks read
# the database named on make's command line as it is, so no stage is rebuilt in the copy.
[[fault]]
name = "frame_number_bit_stuck"
build = "patch -p1 --batch --fuzz=0 -i tests/formatter_wrap/damage_counter.patch"
command = "make formatter-wrap"
says = "frame number mismatch"

[[fault]]
name = "clock_sink_cut"
build = "env BREAK=sink BREAK_DB=build/flow/results/ihp-sg13g2/aer_top/base/4_cts.odb BREAK_OUT=build/flow/results/ihp-sg13g2/aer_top/base/4_cts.odb openroad -no_init -no_splash -exit scripts/clock/break_db.tcl"
command = "make clock-check CLOCK_DB=build/flow/results/ihp-sg13g2/aer_top/base/4_cts.odb"
says = "is reached by none of"
needs = ["build/flow/results/ihp-sg13g2/aer_top/base/4_cts.odb"]

[[fault]]
name = "trunk_rule_removed"
build = "env BREAK=rule BREAK_DB=build/flow/results/ihp-sg13g2/aer_top/base/5_route.odb BREAK_OUT=build/flow/results/ihp-sg13g2/aer_top/base/5_route.odb openroad -no_init -no_splash -exit scripts/clock/break_db.tcl"
command = "make trunk-check TRUNK_DB=build/flow/results/ihp-sg13g2/aer_top/base/5_route.odb"
says = "carries rule"
needs = ["build/flow/results/ihp-sg13g2/aer_top/base/5_route.odb"]

[[fault]]
name = "macro_turned"
build = "env DAMAGE=macro DAMAGE_DB=build/flow/results/ihp-sg13g2/aer_top/base/3_place.odb openroad -no_init -no_splash -exit tests/faults/damage_db.tcl"
command = "make flow-check CHECK_DB=build/flow/results/ihp-sg13g2/aer_top/base/3_place.odb"
says = "with pins to the"
needs = ["build/flow/results/ihp-sg13g2/aer_top/base/3_place.odb"]

[[fault]]
name = "link_valid_without_reset"
build = "python3 tests/faults/untie_reset.py build/flow/results/ihp-sg13g2/aer_top/base/1_2_yosys.v"
command = "make four-state FOUR_STATE_NETLIST=build/flow/results/ihp-sg13g2/aer_top/base/1_2_yosys.v"
says = "first link_valid"
needs = ["build/flow/results/ihp-sg13g2/aer_top/base/1_2_yosys.v"]

[[fault]]
name = "scan_enable_cut"
build = "env DAMAGE=scan_enable DAMAGE_DB=build/flow/results/ihp-sg13g2/aer_top/base/3_3_place_gp.odb openroad -no_init -no_splash -exit tests/faults/damage_db.tcl"
command = "make scan-flush SCAN_FLUSH_DB=build/flow/results/ihp-sg13g2/aer_top/base/3_3_place_gp.odb"
says = "bits wrong"
needs = ["build/flow/results/ihp-sg13g2/aer_top/base/3_3_place_gp.odb"]
