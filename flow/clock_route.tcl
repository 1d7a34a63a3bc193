# The detailed router treats guides as a preference, and on short trunk nets it ran Metal2 and Metal3 between
# nearby buffer inputs instead of the Metal4/Metal5 guides (R4, six nets over the trunk check). The trunk
# nets are therefore routed first in a session of their own, limited to Metal4 and Metal5, and their wires
# are copied back with FIXED paths so that the full route keeps them.
# The nets themselves stay ROUTED. The antenna checker rebuilds the wire of every net that is not ROUTED from
# its guides, and on a net that already has a wire it stops with ANT-0016.
set block [ord::get_db_block]
set trunk_names {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_names [$net getName]
    }
}
if {![llength $trunk_names]} {
    utl::error FLW 32 "no net carries clock_trunk"
}

# TRUNK ROUTE
set ::env(TRUNK_ROUTE_INPUT) $::env(RESULTS_DIR)/5_2_trunk_input.odb
set ::env(TRUNK_ROUTE_OUTPUT) $::env(RESULTS_DIR)/5_2_trunk.odb
set ::env(TRUNK_ROUTE_DRC) $::env(REPORTS_DIR)/5_2_trunk_drc.rpt
write_db $::env(TRUNK_ROUTE_INPUT)
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(FLOW_DIR)/clock_route_trunk.tcl \
    >& $::env(LOG_DIR)/5_2_trunk_route.log
file delete $::env(TRUNK_ROUTE_INPUT)

set trunk_db [odb::dbDatabase_create]
odb::read_db $trunk_db $::env(TRUNK_ROUTE_OUTPUT)
set trunk_block [[$trunk_db getChip] getBlock]
set tech [[ord::get_db] getTech]

# COPY THE DIODES
# The diode placement may shift a neighbouring cell, which then moves here too
set diodes 0
set moved 0
foreach source_inst [$trunk_block getInsts] {
    set inst [$block findInst [$source_inst getName]]
    if {$inst ne "NULL"} {
        if {[$inst getLocation] ne [$source_inst getLocation] || [$inst getOrient] ne [$source_inst getOrient]} {
            $inst setOrient [$source_inst getOrient]
            $inst setLocation {*}[$source_inst getLocation]
            incr moved
        }
        continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [[$source_inst getMaster] getName]] [$source_inst getName]]
    $inst setOrient [$source_inst getOrient]
    $inst setLocation {*}[$source_inst getLocation]
    $inst setPlacementStatus [$source_inst getPlacementStatus]
    foreach source_iterm [$source_inst getITerms] {
        set source_net [$source_iterm getNet]
        if {$source_net eq "NULL" || [$source_net isSpecial]} continue
        [$inst findITerm [[$source_iterm getMTerm] getName]] connect [$block findNet [$source_net getName]]
    }
    incr diodes
}
global_connect

# COPY THE WIRES
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set copied 0
set left {}
foreach name $trunk_names {
    set source_net [$trunk_block findNet $name]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
        lappend left $name
        continue
    }
    set source_wire [$source_net getWire]
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    $decoder begin $source_wire
    set junctions [dict create]
    while {[set op [$decoder next]] != 12} {
        switch $op {
            0 - 1 - 2 {
                # path, junction, short
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set rule "NULL"
                if {[$decoder peek] == 11} {
                    $decoder next
                    set rule [[$block findNonDefaultRule [[[$decoder getRule] getNonDefaultRule] getName]] getLayerRule $layer]
                }
                set rule_args [expr {$rule eq "NULL" ? {} : [list $rule]}]
                if {$op == 0} {
                    $encoder newPath $layer FIXED {*}$rule_args
                } elseif {$op == 1} {
                    $encoder newPath [dict get $junctions [$decoder getJunctionValue]] FIXED {*}$rule_args
                } else {
                    $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer FIXED {*}$rule_args
                }
            }
            4 {
                lassign [$decoder getPoint] x y
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
            }
            5 {
                lassign [$decoder getPoint_ext] x y extension
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
            }
            6 {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_copy $block [$decoder getVia]]
                }
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
            }
            7 {
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            }
            8 {
                # getRect has no Tcl binding, so the patch's four offsets are read from the wire data
                set id [$decoder getJunctionId]
                dict set junctions $id [$encoder addRect [$source_wire getData $id] [$source_wire getData [expr {$id + 1}]] \
                    [$source_wire getData [expr {$id + 2}]] [$source_wire getData [expr {$id + 3}]]]
            }
            9 {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            }
            10 {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            }
            default {
                utl::error FLW 33 "wire opcode $op of $name cannot be copied"
            }
        }
    }
    $encoder end
    incr copied
}
odb::dbDatabase_destroy $trunk_db
puts "clock: $copied trunk nets routed on Metal4/Metal5 and fixed, $diodes diodes added, $moved cells moved, left to the full route: $left"
if {[llength $left] > 1} {
    utl::error FLW 34 "[llength $left] trunk nets have no wire from the trunk route"
}
source $::env(FLOW_DIR)/route_trunk_block.tcl
