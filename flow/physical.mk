# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FLOORPLAN_UTILIZATION = 52
export MACRO_CHANNEL = 115
export MACRO_HALO = 4

# MACROS, ROWS AND GRID
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/place_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/cut_rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The stock port buffer is sg13g2_buf_1, which gave the link outputs 0.7 ns slews on their wires to the south edge
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/buffer_fanout.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
