# TRUNK BLOCKAGES REMOVED
# The places left are counted for the record; the ECO stage routes such nets again
foreach blockage $::trunk_blockages {
    odb::dbObstruction_destroy $blockage
}
set def $::env(RESULTS_DIR)/5_2_trunk_places.def
write_def $def
exec python3 $::env(FLOW_DIR)/trunk_spacing.py $def $::env(REPORTS_DIR)/5_2_trunk_spacing.txt >@ stdout
file delete $def
puts "clock: [llength $::trunk_blockages] trunk blockages removed"
