# Port budgets count from the built tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/clock_ndr.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
