set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# MODE
# Functional mode holds the reset bypass and the shift enable off. The flow leaves both free, so that shift
# paths get hold repair and the scan_mode net gets buffers; held constant, it was left unbuffered across
# the die and drew 137 antenna diodes and a 3.1 ns slew in run R1.
if {![info exists ::env(SCAN_ENABLES_FREE)]} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/aer_top_interface.sdc

# FLOW ONLY
if {[info exists ::env(SCAN_ENABLES_FREE)]} {
    # scan_en also shifts the reg_clk chain. It is held low in functional use, and in shift mode both
    # clocks run at 40 ns with each chain on one clock, so its clk-timed paths into reg_clk flops are false.
    set_input_delay {*}$reg_clk_reference -max [expr {0.25 * $reg_clk_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$reg_clk_reference -min 0.0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
    set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

    # scan_mode also bypasses the reg_clk reset synchronizer. It changes only between test sessions, with both
    # clocks stopped, so its paths between the two clocks are false in the same way.
    set_input_delay {*}$reg_clk_reference -max [expr {0.25 * $reg_clk_period}] -add_delay [get_ports scan_mode]
    set_input_delay {*}$reg_clk_reference -min 0.0 -add_delay [get_ports scan_mode]
    set_false_path -from [get_clocks clk] -through [get_ports scan_mode] -to [get_clocks reg_clk]
    set_false_path -from [get_clocks reg_clk] -through [get_ports scan_mode] -to [get_clocks clk]
}
