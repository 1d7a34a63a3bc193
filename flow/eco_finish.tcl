source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/corner_spef.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Count the paths of a wire that hold a single point and no via or patch
proc open_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points -1
    set shapes 0
    set found 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE || $opcode <= $odb::dbWireDecoder_VWIRE} {
            if {$points == 1 && $shapes == 0} {
                incr found
            }
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            set points [expr {$opcode == $odb::dbWireDecoder_JUNCTION ? 1 : 0}]
            set shapes 0
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            incr points
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA ||
                  $opcode == $odb::dbWireDecoder_RECT} {
            incr shapes
        }
    }
    return $found
}

proc broken_nets {block} {
    set broken {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [open_paths [$net getWire]]} {
            lappend broken $net
        }
    }
    return $broken
}

# BROKEN WIRES
# The router reads back kept wires and can write some of them with a path of one point in place of a
# segment; in R6, before the trunk route left its paths FIXED, this left the clk port's Metal4 stub out,
# and the port open. Such nets get the routed base's wiring again, provided that their cells are the
# base's. The other trunk nets are not restored: in R6 the restored trunk wiring shorted to two nets that
# the ECO had routed where the trunk had been.
set orient_names {R0 N R180 S MY FN MX FS R90 W R270 E MYR90 FW MXR90 FE}
set broken [broken_nets $block]
puts "eco: [llength $broken] nets with a path of one point"
if {[llength $broken] > 0} {
    set listing [open $::env(RESULTS_DIR)/eco_broken.txt w]
    foreach net $broken {
        set line [list [$net getName]]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend line [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                [dict get $orient_names [$inst getOrient]]
        }
        puts $listing [join $line " "]
    }
    close $listing
    exec python3 $::env(FLOW_DIR)/eco_restore.py $::env(RESULTS_DIR)/eco_broken.txt $::env(ECO_SOURCE_DEF) \
        $::env(RESULTS_DIR)/eco_restore.def $::env(RESULTS_DIR)/eco_diodes.txt >@ stdout

    # Diodes that the ECO's antenna repair put on these nets go with their wires, and filler takes their place
    set fillers [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
        [lmap name $::env(FILL_CELLS) {[ord::get_db] findMaster $name}]]
    set diodes [open $::env(RESULTS_DIR)/eco_diodes.txt]
    set count 0
    while {[gets $diodes name] >= 0} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set width [[$inst getMaster] getWidth]
        odb::dbInst_destroy $inst
        foreach filler $fillers {
            while {[$filler getWidth] <= $width} {
                set cell [odb::dbInst_create $block $filler eco_diode_fill_[incr count]]
                $cell setOrient $orient
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                set x [expr {$x + [$filler getWidth]}]
                set width [expr {$width - [$filler getWidth]}]
            }
        }
        if {$width != 0} {
            utl::error FLW 34 "no filler fits the place of $name"
        }
    }
    close $diodes
    global_connect
    foreach net $broken {
        odb::dbWire_destroy [$net getWire]
    }
    read_def -floorplan_initialize $::env(RESULTS_DIR)/eco_restore.def
    set left [broken_nets $block]
    if {[llength $left] > 0} {
        utl::error FLW 32 "[llength $left] nets still have a path of one point"
    }
    if {![design_is_routed]} {
        utl::error FLW 33 "the restored design has unrouted nets"
    }
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# RESULT
# The extraction reorders the wires in place, so the database is written before it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
read_corner_spefs $::env(RESULTS_DIR)/eco_after.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_after_drv.rpt
