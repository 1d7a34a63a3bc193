# TRUNK WIRES
# The antenna repair reroutes, in global routing, every net that passes the places where it puts its diodes,
# and takes off the detailed wires of those nets, the FIXED trunk wires too. The router then cannot draw a
# trunk net again under the trunk blockages of the ECO route, and the net stays without a wire. The ECO
# therefore records every FIXED wire before it routes and draws a lost one again, as recorded, before the
# router runs; the router keeps FIXED paths.

# The wire's codes, with junctions, vias, layers and rules by name and pins by instance and terminal
proc record_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set codes {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 {
                # path, junction, short
                set layer [[$decoder getLayer] getName]
                set type [$decoder getWireType]
                set rule ""
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [[[$decoder getRule] getNonDefaultRule] getName]
                }
                set junction [expr {$op == 0 ? "" : [$decoder getJunctionValue]}]
                lappend codes [list $op $layer $type $rule $junction]
            }
            4 {
                lappend codes [list 4 [$decoder getJunctionId] {*}[$decoder getPoint]]
            }
            5 {
                lappend codes [list 5 [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend codes [list 6 [$decoder getJunctionId] [[$decoder getVia] getName]]
            }
            7 {
                lappend codes [list 7 [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            }
            8 {
                # getRect has no Tcl binding, so the patch's four offsets are read from the wire data
                set id [$decoder getJunctionId]
                lappend codes [list 8 $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend codes [list 9 [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 {
                lappend codes [list 10 [[$decoder getBTerm] getName]]
            }
            default {
                utl::error FLW 41 "wire code $op of [[$wire getNet] getName] cannot be recorded"
            }
        }
    }
    return $codes
}

# A new wire on the net from recorded codes
proc draw_wire {net codes} {
    set block [$net getBlock]
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    foreach code $codes {
        set op [lindex $code 0]
        switch $op {
            0 - 1 - 2 {
                lassign $code op layer_name type rule_name junction
                set layer [$tech findLayer $layer_name]
                set rule_args {}
                if {$rule_name ne ""} {
                    lappend rule_args [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                }
                if {$op == 0} {
                    $encoder newPath $layer $type {*}$rule_args
                } elseif {$op == 1} {
                    $encoder newPath [dict get $junctions $junction] $type {*}$rule_args
                } else {
                    $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$rule_args
                }
            }
            4 {
                lassign $code op id x y
                dict set junctions $id [$encoder addPoint $x $y]
            }
            5 {
                lassign $code op id x y extension
                dict set junctions $id [$encoder addPoint $x $y $extension]
            }
            6 {
                lassign $code op id name
                dict set junctions $id [$encoder addVia [$block findVia $name]]
            }
            7 {
                lassign $code op id name
                dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
            }
            8 {
                lassign $code op id x1 y1 x2 y2
                dict set junctions $id [$encoder addRect $x1 $y1 $x2 $y2]
            }
            9 {
                lassign $code op inst_name term_name
                $encoder addITerm [[$block findInst $inst_name] findITerm $term_name]
            }
            10 {
                $encoder addBTerm [$block findBTerm [lindex $code 1]]
            }
        }
    }
    $encoder end
}

proc wire_is_fixed {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    expr {[$decoder getWireType] eq "FIXED"}
}

proc wire_pins {net} {
    list [lsort -integer [lmap term [$net getITerms] {$term getId}]] [llength [$net getBTerms]]
}

# Every signal net's FIXED wire and pins, by net name
proc record_fixed_wires {block} {
    set records [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [wire_is_fixed [$net getWire]]} {
            dict set records [$net getName] [list [wire_pins $net] [record_wire [$net getWire]]]
        }
    }
    return $records
}

# Draws again each recorded wire that its net has lost, and returns the names of those nets. A net whose
# pins changed since, as by a diode of the antenna repair, would be left open by its old wire.
proc restore_fixed_wires {block records} {
    set restored {}
    dict for {name record} $records {
        lassign $record pins codes
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 42 "the net $name of a recorded FIXED wire is gone"
        }
        if {[$net getWire] ne "NULL"} {
            continue
        }
        if {[wire_pins $net] ne $pins} {
            utl::error FLW 43 "the FIXED net $name lost its wire and its pins changed, so the recorded wire would leave it open"
        }
        draw_wire $net $codes
        lappend restored $name
    }
    return $restored
}
