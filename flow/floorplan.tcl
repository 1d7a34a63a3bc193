source $::env(FLOW_DIR)/place_pins.tcl

# Scan flops go in ahead of the power grid
source $::env(FLOW_DIR)/scan_replace.tcl

# The swap deletes the original flops, which empties exceptions that named them, so the constraints are read afresh
sta::clear_sta
read_sdc $::env(SDC_FUNC)
