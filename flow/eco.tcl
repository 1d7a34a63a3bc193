source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
read_sdc $::env(ECO_SOURCE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Sign-off reads the slow corner with the maximum RC and the fast corner with the minimum, the extracted
# capacitance times 1.12 and 0.88 (as in set_rc.tcl), so each corner gets a copy with that C_UNIT
proc read_corner_spefs {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $spef]
        set out [open $spef.$corner w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $out "*C_UNIT [expr {$value * $scale}] $unit"
                break
            }
            puts $out $line
        }
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $spef.$corner
    }
}

proc net_terms {net} {
    list [lsort -integer [lmap term [$net getITerms] {$term getId}]] [llength [$net getBTerms]]
}

proc has_extension {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            return 1
        }
    }
    return 0
}

proc add_terms {encoder terms} {
    foreach {opcode term} $terms {
        if {$opcode == $odb::dbWireDecoder_ITERM} {
            $encoder addITerm $term
        } else {
            $encoder addBTerm $term
        }
    }
}

proc split_wire {net type} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set layer NULL
    set rule NULL
    set point {}
    set pending {}
    set fresh 1
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode <= $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set rule NULL
            if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                $decoder next
                set rule [[$decoder getRule] getNonDefaultRule]
            }
            set point {}
            set pending {}
            set fresh 1
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            set next [lrange [$decoder getPoint] 0 1]
            if {$point ne {} && $next ne $point} {
                lappend items [list segment $layer $type $rule $point $next $pending {}]
                set pending {}
                set fresh 0
            }
            set point $next
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [$via getBottomLayer]
            lappend items [list $opcode $bottom $type $rule $point $via $pending {}]
            set pending {}
            set fresh 0
            set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set id [$decoder getJunctionId]
            lappend items [list rect $layer $type $rule $point [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] {} {}]
        } elseif {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM} {
            set term [expr {$opcode == $odb::dbWireDecoder_ITERM ? [$decoder getITerm] : [$decoder getBTerm]}]
            if {$fresh} {
                lappend pending $opcode $term
            } else {
                set last [lindex $items end]
                lset items end 7 [concat [lindex $last 7] [list $opcode $term]]
            }
        } else {
            return 0
        }
    }
    if {$pending ne {}} {
        return 0
    }
    odb::dbWire_destroy $wire
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        lassign $item kind layer type rule point value before after
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        if {$layer_rule eq "NULL"} {
            $encoder newPath $layer $type
        } else {
            $encoder newPath $layer $type $layer_rule
        }
        $encoder addPoint {*}$point
        add_terms $encoder $before
        if {$kind eq "segment"} {
            $encoder addPoint {*}$value
        } elseif {$kind eq "rect"} {
            $encoder addRect {*}$value
        } elseif {$kind == $odb::dbWireDecoder_TECH_VIA} {
            $encoder addTechVia $value
        } else {
            $encoder addVia $value
        }
        add_terms $encoder $after
    }
    $encoder end
    $net setWireType $type
    return 1
}

proc route_nets {route_args} {
    if {[catch {detailed_route {*}$route_args} message]} {
        return "detailed_route stopped: $message"
    }
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        if {[catch {detailed_route {*}$route_args} message]} {
            return "detailed_route stopped: $message"
        }
        incr rounds
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        return "$violations violations"
    }
    if {![design_is_routed]} {
        return "unrouted nets"
    }
    return ""
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
read_corner_spefs $::env(RESULTS_DIR)/eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_before_drv.rpt

# SNAPSHOT
# Fill goes first, so that the comparison sees only the repair's cells
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set terms_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set terms_before [$net getName] [net_terms $net]
    }
}

# REPAIR
# The flow's layer ranges and adjustments, which a new session does not have, so that the touched nets
# and the trunk nets get the same guides as in the route stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_design -verbose

# Setup repair only resizes. With buffering on a routed database it stopped in an ODB journal assertion
# (commitEco), and a resized cell keeps its nets, so the extracted parasitics stay valid.
repair_timing -setup -setup_margin 0 -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] master location orient status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } else {
        lassign [dict get $cells_before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
        } else {
            continue
        }
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
        dict set touched $name $net
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $touched] nets touched"

# A repair that changed nothing leaves the routed wires as they are
if {[dict size $touched] == 0} {
    puts "eco: the repair changed no net, so the routed wires are kept"
} else {
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    set failure "no incremental route"
    if {$::env(ECO_ROUTE) eq "incremental"} {
        # INCREMENTAL ROUTE
        # Only the touched nets lose their wires, and the router reads every other wire back. It misreads a
        # wire that ends in an extended point, which its access to an off-grid SRAM pin or port leaves, as a
        # diagonal segment and stops (DRT-1010), so such wires are routed again too.
        set extended 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"
                && [has_extension [$net getWire]]} {
                dict set touched [$net getName] $net
                incr extended
            }
        }
        foreach net [dict values $touched] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: incremental route of [dict size $touched] nets, $extended of them at off-grid pins"

        # The router also takes the layer after a via that steps down inside a path to be the via's top
        # layer, which drew kept wires on the wrong layer (1.2 million shorts and minimum-area markers in the
        # first pass on R5). Each kept wire is therefore written again with one path per segment and per via,
        # as DEF readers give it. Kept wires are FIXED while the touched nets are routed, because the router
        # read 169,000 minimum-area markers at via stacks of R5's base route and could not repair them.
        set kept {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
                if {![split_wire $net FIXED]} {
                    utl::error FLW 32 "the wire of [$net getName] has an opcode that the ECO cannot rewrite"
                }
                lappend kept $net
            }
        }
        puts "eco: [llength $kept] routed nets kept"
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
        set failure [route_nets $route_args]

        # A kept wire that blocks a moved or new pin cannot be moved while it is FIXED, so the nets named in
        # the remaining markers are released and routed once more
        if {[string match "*violations" $failure]} {
            set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
            set released 0
            foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getWireType] eq "FIXED" && $net in $kept} {
                    odb::dbWire_destroy [$net getWire]
                    incr released
                }
            }
            close $report
            puts "eco: the incremental route ended with $failure, so $released kept nets are routed again"
            set failure [route_nets $route_args]
        }
        foreach net $kept {
            if {[$net getWire] ne "NULL"} {
                split_wire $net ROUTED
            }
        }
        if {$failure eq ""} {
            puts "eco: the incremental route is clean"
        } else {
            puts "eco: the incremental route ended with $failure"
        }
    }

    # FULL ROUTE
    # The default, and the fallback for an incremental route that fails. It takes about 25 minutes of
    # detailed route at eight threads and redraws every net but FIXED trunk nets.
    if {$failure ne ""} {
        set cleared 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "eco: full route of $cleared nets"
        if {$::env(ECO_ROUTE) ne "incremental"} {
            global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
        }
        set failure [route_nets $route_args]
        if {![design_is_routed]} {
            utl::error FLW 30 "the ECO left unrouted nets"
        } elseif {$failure ne ""} {
            utl::warn FLW 31 "the full route of the ECO ended with $failure"
        } else {
            puts "eco: the full route is clean"
        }
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
read_corner_spefs $::env(RESULTS_DIR)/eco_after.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_after_drv.rpt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
