if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set clk_period [get_property [get_clocks clk] period]
set reg_clk_period [get_property [get_clocks reg_clk] period]

# UNCERTAINTY
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# LIMITS
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
set_max_fanout 8 [current_design]

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set reg_clk_reference [at_mean_arrival reg_clk]

# COLUMN PORT
set column_inputs [get_ports {col_valid[*] col_hits[*] col_tag[*] col_code[*]}]
set column_outputs [get_ports {col_ready[*] col_grant_valid[*] col_grant_row[*]}]
set_input_delay {*}$clk_reference -max 3.5 $column_inputs
set_input_delay {*}$clk_reference -min 0.0 $column_inputs
set_output_delay {*}$clk_reference -max 3.5 $column_outputs
set_output_delay {*}$clk_reference -min 0.0 $column_outputs

# OUTPUT LINK
set link_outputs [get_ports {link_data[*] link_valid link_last}]
set_input_delay {*}$clk_reference -max 3.9 [get_ports link_ready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports link_ready]
set_output_delay {*}$clk_reference -max 3.9 $link_outputs
set_output_delay {*}$clk_reference -min 0.0 $link_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_reference -max 20.0 $register_inputs
set_input_delay {*}$reg_clk_reference -min 0.0 $register_inputs
set_output_delay {*}$reg_clk_reference -max 20.0 $register_outputs
set_output_delay {*}$reg_clk_reference -min 0.0 $register_outputs

# TEST PORTS
# Chains 0 to 7 shift on clk and chain 8 on reg_clk.
set clk_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max [expr {0.25 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_reference -max [expr {0.25 * $clk_period}] $clk_test_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_test_outputs
set_input_delay {*}$reg_clk_reference -max [expr {0.25 * $reg_clk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clk_reference -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clk_reference -max [expr {0.25 * $reg_clk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clk_reference -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# Both resets assert asynchronously and are released through a synchronizer in each domain, so their
# ports carry no input delay. The release is bounded by one period of the clock it resets and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER PORT CROSSINGS
proc crossing_registers {clock pattern} {
    set found {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no $clock register matches $pattern"
    }
    return $found
}

# The captured request, address and write data reach clk through the request synchronizer or are held
# by the handshake while it is high. The path is bounded by one clk period and has no hold check.
set register_side [crossing_registers reg_clk *u_reg_if.*]
set_max_delay $clk_period -ignore_clock_latency -from $register_side -to [get_clocks clk]
set_false_path -hold -from $register_side -to [get_clocks clk]

# The acknowledge and read data return the same way, the read data held while the acknowledge is high.
set core_side [crossing_registers clk *u_reg_if.*]
set_max_delay $clk_period -ignore_clock_latency -from $core_side -to [get_clocks reg_clk]
set_false_path -hold -from $core_side -to [get_clocks reg_clk]

# TIMING GRADE
source $constraints_dir/aer_top_grade.tcl
