# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Hold is repaired after the tree with 0.1 ns to spare, because a scan path in R3 lost 0.16 ns between the
# placement estimate after the tree and the routed parasitics
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_spef.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_trunk_unblock.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
# Decap cells break the kit's M1.b rule next to some cells, so the filler is plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
