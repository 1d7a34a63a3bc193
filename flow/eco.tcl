# Routed ECO: slew and hold repair on the routed database with extracted parasitics, then a new detailed route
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
# Fill goes first, so that the count of removed cells sees only the repair's
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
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

# CHANGES
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $resized resized, $removed removed"

# A repair that changed nothing leaves the routed wires as they are, which saves a full detailed route
if {$added + $resized + $removed == 0} {
    puts "eco: the repair changed no cell, so the routed wires are kept"
} else {
    # LEGALIZATION
    # Cells that the repair left alone are locked, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            continue
        }
        lassign [dict get $cells_before $name] master status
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

    # WIRES
    # The router reads its own routed wires back wrongly (DRT-1010 non-orthogonal wires at off-grid macro and port
    # pins, and about a million shorts on untouched nets in a trial on run R1), so every signal wire is removed
    # and the design is routed again on the global routes, which the incremental global route updates for the
    # nets that the repair changed.
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: $cleared nets to route"

    # ROUTING
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
    if {![design_is_routed]} {
        utl::error FLW 30 "the ECO left unrouted nets"
    }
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
