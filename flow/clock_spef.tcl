# The clock check judges a run at global route from these parasitics, one file a corner, because guides
# read back into a new session give the timer none
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
