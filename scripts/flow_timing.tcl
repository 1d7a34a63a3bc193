# Slow-corner setup after placement in the functional mode: make flow-timing (TIMING_DB names the database)
if {![info exists ::env(TIMING_DB)] || ![file exists $::env(TIMING_DB)]} {
    puts "ERROR: TIMING_DB is not set or does not exist"
    exit 2
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
source $::env(LAYER_PARASITICS_FILE)

# Functional mode as signoff reads it, with the test inputs held by case analysis
unset -nocomplain ::env(SCAN_ENABLES_FREE)
# From the tree stage on, the constraints take the built tree's latencies, with clock wire estimated as the
# trunk, as the flow's own repair estimates it
set tree_built [expr {[file tail $::env(TIMING_DB)] ni {3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb}}]
if {$tree_built} {
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/clock_wire.tcl
}
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_fanout -max_capacitance -violators
