source $::env(FLOW_DIR)/net_names.tcl
read_db $::env(ECO_SOURCE_DB)
unique_net_names [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
