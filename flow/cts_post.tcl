# Port budgets count from the built tree, so the constraints are read again once it exists, and once more
# after the taps and port registers are balanced, since that moves the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/clock_leaves.tcl
source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/clock_ports.tcl
detailed_placement
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/clock_ndr.tcl

# TIMING REPAIR
# Setup repair is bounded as at placement, with the same margin towards the global route's longer wires.
# Hold is repaired in full, at both corners.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 10 -max_iterations 10000 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
