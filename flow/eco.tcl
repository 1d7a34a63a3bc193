source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/corner_spef.tcl
source $::env(FLOW_DIR)/net_names.tcl
source $::env(FLOW_DIR)/trunk_wires.tcl
read_db $::env(ECO_SOURCE_DB)
puts "eco: [unique_net_names [ord::get_db_block]] nets renamed that bore an instance's name"
read_sdc $::env(ECO_SOURCE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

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

proc route_nets {route_args} {
    if {[catch {detailed_route {*}$route_args} message]} {
        return "detailed_route stopped: $message"
    }
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        set restored [restore_fixed_wires [ord::get_db_block] $::fixed_wires]
        puts "eco: antenna round [expr {$rounds + 1}], [llength $restored] FIXED wires drawn again: $restored"
        if {[catch {detailed_route {*}$route_args} message]} {
            return "detailed_route stopped: $message"
        }
        incr rounds
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        return "$violations violations"
    }
    if {![design_is_routed -verbose]} {
        return "unrouted nets"
    }
    return ""
}

# EXTRACTION
# The extractor orders every net's wire again in place, and the router misreads wires so ordered (a via
# that steps down inside a path is read as stepping up, a point extension at an off-grid pin as a
# diagonal) and flags their via stacks for minimum area. The base is therefore extracted in a session of
# its own, and this session reads only the SPEF.
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(FLOW_DIR)/eco_extract.tcl \
    >& $::env(LOG_DIR)/6_0_eco_extract.log
read_corner_spefs $::env(RESULTS_DIR)/eco_before.spef

# The SPEF holds no net that the repair adds, so the resizer saw none of their wire: R6's ECO drove about
# 700 um to four buffers from a new sg13g2_buf_1 (fanout22136) that it timed at 19 fF, 1.05 ns of slew
# against 0.8 when extracted. With placement as the resizer's source it estimates the nets that it adds or
# changes and keeps the SPEF of every other net: on R6's base it chose a sg13g2_buf_2 there, timed at
# 199 fF and 0.64 ns, and the worst slack stayed -0.094 / +0.031 ns. Estimating every net before reading
# the SPEF stopped the resizer with EST-0104 (inconsistent parasitics state).
est::set_parasitics_src placement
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

# The resizer's placement estimate of a routed net runs below its extraction: on R6's base it left the
# input of wire14575 at 0.81 ns, and two more pins, for 0.8 ns allowed. A margin of 10% (0.72 ns) brings in
# the routed nets between 0.72 and 0.8 ns as well, 384 pins more than the 175 over the limit on R6's base.
repair_design -slew_margin 10 -verbose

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

# TRUNK SPACING
# The router reads every wire of a normal net at the layer's default width and holds only the layer's
# minimum spacing to it, so in R7 it left eight signal wires 0.12 to 0.18 um from 0.4 um trunk wires (M4.b
# and M5.b at sign-off) and 30 under the rule's 0.42 um. Such nets are routed again, and every trunk wire
# on the trunk layers is blocked for the route, grown by the rule's spacing less the minimum, so that the
# nets that the route draws keep the rule's spacing too.
proc trunk_places {stem} {
    set def $::env(RESULTS_DIR)/eco_trunk.def
    write_def $def
    exec python3 $::env(FLOW_DIR)/trunk_spacing.py $def $::env(REPORTS_DIR)/$stem.txt \
        --blocks $::env(RESULTS_DIR)/eco_trunk_blocks.txt >@ stdout
    file delete $def
    set nets [dict create]
    set places [open $::env(REPORTS_DIR)/$stem.txt]
    while {[gets $places line] >= 0} {
        set name [lindex [split $line " "] 0]
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 35 "trunk_spacing.py named an unknown net: $line"
        }
        dict set nets $name $net
    }
    close $places
    return $nets
}

set near_trunk [trunk_places eco_trunk_spacing]
set touched [dict merge $touched $near_trunk]
set blockages {}
set blocks [open $::env(RESULTS_DIR)/eco_trunk_blocks.txt]
while {[gets $blocks line] >= 0} {
    lassign [split $line " "] layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        utl::error FLW 36 "trunk_spacing.py named an unknown layer: $line"
    }
    lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
close $blocks
puts "eco: [dict size $near_trunk] nets by trunk wires routed again, [llength $blockages] trunk wires blocked"

# A change that the repair undid can leave a net with its old pins but without its wire (five nets after
# the second pass of 1.1's run F1), so every connected signal net without a wire is routed as well
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
        incr unwired
    }
}
puts "eco: $unwired nets without wires added to the route"

# A repair that changed nothing leaves the routed wires as they are
if {[dict size $touched] == 0} {
    puts "eco: the repair changed no net, so the routed wires are kept"
} else {
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    # The FIXED wires, which the antenna repair may take off (flow/trunk_wires.tcl)
    set ::fixed_wires [record_fixed_wires $block]
    set failure "no incremental route"
    if {$::env(ECO_ROUTE) eq "incremental"} {
        # INCREMENTAL ROUTE
        # Only the touched nets lose their wires. The router reads every other wire back and keeps it
        # unless it meets a violation. It misreads a path of extended points, which its access to an
        # off-grid SRAM pin or port leaves, and wrote the clk port's wire back without its Metal4 run from
        # the pin, so every wire with an extended point is routed again too, but for the FIXED trunk
        # wires, which the router does not redraw; eco_finish.tcl checks them for paths of one point.
        set extended 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"
                && ![wire_is_fixed [$net getWire]] && [has_extension [$net getWire]]} {
                dict set touched [$net getName] $net
                incr extended
            }
        }
        set fixed_touched 0
        foreach net [dict values $touched] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {[dict exists $::fixed_wires [$net getName]]} {
                dict unset ::fixed_wires [$net getName]
                incr fixed_touched
            }
        }
        puts "eco: incremental route of [dict size $touched] nets, $extended of them with extended points,\
            $fixed_touched with FIXED wires"
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
        # A route trial can start from this database, which holds the guides and the kept wires
        if {[env_var_exists_and_non_empty ECO_ROUTE_INPUT_DB]} {
            write_db $::env(ECO_ROUTE_INPUT_DB)
        }
        set failure [route_nets $route_args]
        if {$failure eq ""} {
            puts "eco: the incremental route is clean"
        } else {
            puts "eco: the incremental route ended with $failure"
        }
    }

    # FULL ROUTE
    # The fallback for an incremental route that fails, or the route itself with ECO_ROUTE = full. It
    # redraws every net but the trunk nets, whose paths the route stage left FIXED; it took 47 minutes of
    # detailed route at eight threads on R4 before antenna repair.
    if {$failure ne ""} {
        set restored [restore_fixed_wires $block $::fixed_wires]
        puts "eco: [llength $restored] FIXED wires drawn again ahead of the full route"
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL" || [wire_is_fixed [$net getWire]]} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "eco: full route of $cleared nets"
        if {$::env(ECO_ROUTE) ne "incremental"} {
            global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
        }
        set failure [route_nets $route_args]
        if {![design_is_routed -verbose]} {
            utl::error FLW 30 "the ECO left unrouted nets"
        } elseif {$failure ne ""} {
            utl::warn FLW 31 "the full route of the ECO ended with $failure"
        } else {
            puts "eco: the full route is clean"
        }
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
set left [trunk_places eco_trunk_spacing_after]
if {[dict size $left] > 0} {
    utl::warn FLW 37 "[dict size $left] nets still pass trunk wires closer than the rule's spacing"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# The extraction reorders the wires in place, so it runs after the database is written, in eco_finish.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
