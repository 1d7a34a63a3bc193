# HIGH-FANOUT NETS
# The reset and scan enable nets reach every flop. repair_design spends most of its time on them, so
# they get a buffer tree built here by splitting their loads by location into groups of at most eight.
# Broadcasts along the column edge get the same: repair_design's own fanout buffers took loads from the
# whole 3 mm edge on one buf_4 each (3.2 ns slew at placement in run 19).
# Hooks are sourced inside a procedure, so the settings that the procedures read are global.
set ::fanout_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::fanout_group_size 8
set ::fanout_threshold 1000
set ::fanout_spread_microns 1000.0

# Every other net over the SDC's fanout limit of 8 gets a location tree too. repair_design mends fanout
# while it walks the net's Steiner tree and adds a buffer wherever eight loads have gathered, so a net of
# n loads became a chain of about n / 7 buffers in series, nearly all of the smallest size allowed (buf_2).
# Release 1.0's worst path at sign-off ran through four such chains, 12 buffers and 4.2 ns of its 7.9 ns.
# A tree has log8 n levels. Its leaves drive at most eight loads close by and stay buf_2, because buf_4
# leaves on these nets added 4.6% of cell area.
set ::fanout_leaf_master [[ord::get_db] findMaster sg13g2_buf_2]

# Leaf groups span at most 500 um of half perimeter and upper groups 1000 um. In run 21 the limit doubled at
# each level, and one buf_4 then drove 1,856 um to 5 loads at 0.73 ns before routing.
set ::fanout_group_microns 500.0
set ::fanout_group_limit_microns 1000.0

proc fanout_pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fanout_box {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Split a list of {iterm x y} into groups of at most the group size and span, cutting the longer side at the median
proc fanout_split {loads span} {
    global fanout_group_size
    lassign [fanout_box $loads] width height
    if {[llength $loads] == 1 || ([llength $loads] <= $fanout_group_size && $width + $height <= $span)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_split [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [fanout_split [lrange $sorted $half end] $span]]
}

proc fanout_buffer_net {net {leaf_master ""}} {
    global fanout_buffer_master fanout_group_size
    if {$leaf_master eq ""} {
        set leaf_master $fanout_buffer_master
    }
    set block [ord::get_db_block]
    set base [string map {/ _ . _ [ _ ] _ \\ _} [$net getName]]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [list $iterm] [fanout_pin_location $iterm]]
        }
    }
    set level 0
    set span [ord::microns_to_dbu $::fanout_group_microns]
    set limit [ord::microns_to_dbu $::fanout_group_limit_microns]
    while {1} {
        lassign [fanout_box $loads] width height
        if {[llength $loads] <= $fanout_group_size && $width + $height <= $span} {
            break
        }
        set groups [fanout_split $loads $span]
        # Loads too far apart to share a buffer stay on the net for repair_design's wire buffers, unless
        # they are over the fanout limit
        if {[llength $groups] == [llength $loads]} {
            if {[llength $loads] <= $fanout_group_size} {
                break
            }
            set span [expr {2 * $span}]
            continue
        }
        set next {}
        set index 0
        foreach group $groups {
            # A lone load goes up to the next level as it is
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set name "fanout_${base}_${level}_${index}"
            set group_net [odb::dbNet_create $block "${name}_net"]
            set buffer [odb::dbInst_create $block [expr {$level ? $fanout_buffer_master : $leaf_master}] $name]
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
        set span [expr {min(2 * $span, max($span, $limit))}]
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

# Number of input loads of a net that needs a tree, or 0
proc fanout_wanted {net} {
    if {[$net getSigType] ne "SIGNAL"} {
        return 0
    }
    set count 0
    foreach iterm [$net getITerms] {
        # Clock nets get their tree from the clock tree step
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    # scan_mode gets its own tree below
    if {[$net getName] eq "scan_mode"} {
        return 0
    }
    if {$count > $::fanout_group_size} {
        return $count
    }
    return 0
}

# A net with a tree that reaches across much of the die
proc fanout_broadcast {net} {
    set count [fanout_wanted $net]
    return [expr {$count > $::fanout_threshold || ($count && [fanout_spread $net] > $::fanout_spread_microns)}]
}

# INVERTED BROADCASTS
# Synthesis merges the columns' inverters of the merged window registers as well, and the single inverter
# sent its output along the edge again from the end of the register's tree (run 22: 4.1 ns from the window
# flops to the arbiter logic, two trees in a row). An inverter between two spread nets is therefore
# copied into each leaf group of its loads, and the copies hang on the register's tree.
set inverters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        continue
    }
    set source [[$inst findITerm A] getNet]
    set inverted [[$inst findITerm Y] getNet]
    if {$source eq "NULL" || $inverted eq "NULL" || [llength [$inverted getBTerms]] > 0} {
        continue
    }
    if {[fanout_broadcast $source] && [fanout_broadcast $inverted]} {
        lappend inverters $inst
    }
}
set inverter_copies 0
foreach inst $inverters {
    set block [ord::get_db_block]
    set source [[$inst findITerm A] getNet]
    set inverted [[$inst findITerm Y] getNet]
    set base [string map {/ _ . _ [ _ ] _ \\ _} [$inst getName]]
    set loads {}
    foreach iterm [$inverted getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [list $iterm] [fanout_pin_location $iterm]]
        }
    }
    set index 0
    foreach group [fanout_split $loads [ord::microns_to_dbu $::fanout_group_microns]] {
        set name "inverted_${base}_${index}"
        set group_net [odb::dbNet_create $block "${name}_net"]
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]] / [llength $group])}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        [$copy findITerm Y] connect $group_net
        [$copy findITerm A] connect $source
        incr index
    }
    puts "buffer_fanout: [$inst getName] on [$source getName] copied to $index groups of its [llength $loads] loads"
    incr inverter_copies $index
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inverted
}

set fanout_nets {}
foreach net [[ord::get_db_block] getNets] {
    set count [fanout_wanted $net]
    if {$count} {
        lappend fanout_nets [list $net $count]
    }
}
set fanout_buffers_before [llength [[ord::get_db_block] getInsts]]
set fanout_levels [dict create]
foreach entry $fanout_nets {
    lassign $entry net count
    set broadcast [fanout_broadcast $net]
    set levels [fanout_buffer_net $net [expr {$broadcast ? "" : $::fanout_leaf_master}]]
    dict incr fanout_levels $levels
    if {$broadcast} {
        puts "buffer_fanout: [$net getName] $count loads, $levels levels"
    }
}
dict for {levels nets} $fanout_levels {
    puts "buffer_fanout: $nets nets with $levels levels"
}
puts "buffer_fanout: [llength $fanout_nets] nets, [expr {[llength [[ord::get_db_block] getInsts]] - $fanout_buffers_before}] buffers"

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
