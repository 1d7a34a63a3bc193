set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

create_clock -name clk -period 2.8 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_input_delay 0.56 -clock clk [all_inputs -no_clocks]
set_output_delay 0.56 -clock clk [all_outputs]

source $constraints_dir/aer_top_grade.tcl
