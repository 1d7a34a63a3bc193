source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRUNK_ROUTE_INPUT)
set block [ord::get_db_block]

# TRUNK NETS ONLY
# A root net whose port lies below Metal4 (reg_clk enters on Metal3) cannot be reached in this range, so it
# stays with the full route.
set kept 0
set left {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set rule [$net getNonDefaultRule]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$trunk && [[$box getTechLayer] getRoutingLevel] < 4} {
                    set trunk 0
                    lappend left [$net getName]
                }
            }
        }
    }
    if {$trunk} {
        incr kept
    } else {
        odb::dbNet_destroy $net
    }
}
puts "trunk route: $kept trunk nets, left to the full route: [lsort -unique $left]"

# ROUTE
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set route_args [list -output_drc $::env(TRUNK_ROUTE_DRC) -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# ANTENNAS
# Diodes on trunk nets are placed and routed here, because the full route's own repair would reroute a
# trunk net on every layer to reach its diode
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
puts "trunk route: $rounds antenna rounds, [check_antennas] nets still over the antenna ratio"

if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 31 "the trunk route left [detailed_route_num_drvs] violations"
}
write_db $::env(TRUNK_ROUTE_OUTPUT)
