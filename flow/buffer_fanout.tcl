# HIGH-FANOUT NETS
# The reset and scan enable nets reach every flop. repair_design spends most of its time on them, so
# they get a buffer tree built here by splitting their loads by location into groups of at most eight.
# Broadcasts along the column edge get the same: repair_design's own fanout buffers took loads from the
# whole 3 mm edge on one buf_4 each (3.2 ns slew at placement in run 19).
# Hooks are sourced inside a procedure, so the settings that the procedures read are global.
set ::fanout_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::fanout_group_size 8
set ::fanout_threshold 1000
set ::fanout_spread_count 16
set ::fanout_spread_microns 1000.0

proc fanout_pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {iterm x y} into groups of at most the group size, cutting the longer side at the median
proc fanout_split {loads} {
    global fanout_group_size
    if {[llength $loads] <= $fanout_group_size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_split [lrange $sorted 0 [expr {$half - 1}]]] [fanout_split [lrange $sorted $half end]]]
}

proc fanout_buffer_net {net} {
    global fanout_buffer_master fanout_group_size
    set block [ord::get_db_block]
    set base [string map {/ _ . _ [ _ ] _ \\ _} [$net getName]]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [list $iterm] [fanout_pin_location $iterm]]
        }
    }
    set level 0
    while {[llength $loads] > $fanout_group_size} {
        set next {}
        set index 0
        foreach group [fanout_split $loads] {
            set name "fanout_${base}_${level}_${index}"
            set group_net [odb::dbNet_create $block "${name}_net"]
            set buffer [odb::dbInst_create $block $fanout_buffer_master $name]
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]] / [llength $group])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            [$buffer findITerm X] connect $group_net
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $x $y]
            incr index
        }
        set loads $next
        incr level
    }
    return $level
}

# Half perimeter of the box around a net's input pins, in microns
proc fanout_spread {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [fanout_pin_location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [ord::dbu_to_microns [expr {$width + $height}]]
}

set fanout_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set count 0
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock 1
        }
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    # Clock nets get their tree from the clock tree step
    if {$clock} {
        continue
    }
    if {$count > $::fanout_threshold} {
        lappend fanout_nets [list $net $count]
    } elseif {$count > $::fanout_spread_count && [fanout_spread $net] > $::fanout_spread_microns} {
        lappend fanout_nets [list $net $count]
    }
}
foreach entry $fanout_nets {
    lassign $entry net count
    set levels [fanout_buffer_net $net]
    puts "buffer_fanout: [$net getName] $count loads, $levels levels"
}

# REPAIR BUFFERS
# repair_design built most fanout trees of sg13g2_buf_1, which spent up to 4 ns of the worst merge paths in
# run 20 (0.3 to 0.5 ns a stage at 8 loads). The weakest buffer is kept out of the placement repairs that
# follow in this session.
set_dont_use sg13g2_buf_1

# SCAN MODE
# The flow holds scan_mode at 0 by case analysis, and buffer_ports and repair_design pass over a constant net,
# so in run R1 the port drove its loads across the die unbuffered (3.1 ns slew at the slow corner). Its few
# loads lie far apart, and repair_design alone gave them one buffer over a 3.2 mm span (1.5 ns routed, run
# R3), so they get a tree split by location in pairs first. A buffer at the port takes the tree, and the case
# analysis is lifted for repair_design alone, which then mends the long wires between the tree's buffers.
# place_repair.tcl sets it again before timing repair.
set fanout_group_size 2
set scan_mode_levels [fanout_buffer_net [[ord::get_db_block] findNet scan_mode]]
set fanout_group_size 8
set scan_mode_term [[ord::get_db_block] findBTerm scan_mode]
set scan_mode_box [$scan_mode_term getBBox]
set scan_mode_location [list [expr {[ord::dbu_to_microns [$scan_mode_box xMin]] - 5.0}] \
    [ord::dbu_to_microns [$scan_mode_box yMin]]]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets scan_mode] -location $scan_mode_location \
    -buffer_name scan_mode_port_buffer -net_name scan_mode_loads
unset_case_analysis [get_ports scan_mode]
puts "buffer_fanout: scan_mode split into $scan_mode_levels levels, buffered at the port and freed for repair_design"
