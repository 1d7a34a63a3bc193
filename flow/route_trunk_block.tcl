# TRUNK BLOCKAGES
# The detailed router reads the FIXED trunk wires at the layer's default width and holds only the layer's
# minimum spacing to them, so it left about 30 signal wires closer than the rule's 0.42 um in 1.x, which the
# ECO then had to route again. Every trunk wire on Metal4 and Metal5 is blocked for the route, grown by the
# rule's spacing less the minimum, and the blockages are removed again after the antenna repair.
set def $::env(RESULTS_DIR)/5_2_trunk_blocks.def
write_def $def
exec python3 $::env(FLOW_DIR)/trunk_spacing.py $def $::env(REPORTS_DIR)/5_2_trunk_spacing_before.txt \
    --blocks $::env(RESULTS_DIR)/5_2_trunk_blocks.txt >@ stdout
file delete $def

set ::trunk_blockages {}
set blocks [open $::env(RESULTS_DIR)/5_2_trunk_blocks.txt]
while {[gets $blocks line] >= 0} {
    lassign [split $line " "] layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        utl::error FLW 38 "trunk_spacing.py named an unknown layer: $line"
    }
    lappend ::trunk_blockages [odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2]
}
close $blocks
if {![llength $::trunk_blockages]} {
    utl::error FLW 39 "no trunk wire to block on Metal4 or Metal5"
}
puts "clock: [llength $::trunk_blockages] trunk wires blocked for the detailed route"
