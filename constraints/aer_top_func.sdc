set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# MODE
# Functional mode holds the reset bypass off. The flow leaves scan_en free so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_ENABLES_FREE)]} {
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
}
