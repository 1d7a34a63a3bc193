`verilator_config

// Only the netlist's nets are traced. The bench's variables, the cell models and the macro model are not.
tracing_off -scope "aer_tb" -levels 1
tracing_off -file "*/cells.v"
tracing_off -file "*/sg13g2_slgcp_1.sv"
tracing_off -file "*/RM_IHPSG13_1P_*.v"
