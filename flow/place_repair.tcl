# SETUP REPAIR AT PLACEMENT
# Setup is repaired once here, ahead of legalization, so that long paths show up at placement rather than
# after the tree. The effort is bounded, because thousands of failing endpoints take over an hour a pass.
# buffer_fanout.tcl lifted the functional mode's hold on scan_mode for repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -setup -max_passes 2 -max_iterations 1000 -verbose
report_worst_slack -max -digits 3
report_tns -max -digits 3
