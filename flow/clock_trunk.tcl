# CLOCK TRUNK
# The macros block Metal1 to Metal4, so clk gets a spine up the centre and ribs along the channel rows, the
# spine and the north band. Trunk buffers are placed here; the tree builder then grows a leaf tree from each
# tap. Every trunk level is one buffer, so all taps sit four buffers below the port.

# The flow sources hooks inside a procedure, so the procedures below share these as globals
global block dbu core ribs west_edge east_edge stack_top scan_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_buffer [$db findMaster sg13g2_buf_16]
set tap_buffer [$db findMaster sg13g2_buf_8]
set tap_sinks 320
set rib_taps 6
set scan_band 40.0                      ;# band height of flow/scan_stitch.tcl

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu_of {value} {
    return [expr {round($value * $::dbu)}]
}

# TRUNK WIRE
source $::env(FLOW_DIR)/clock_wire.tcl

# FLOORPLAN BY QUERY
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set west_edge $core_lx
set east_edge $core_ux
set macro_rows {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMin]] < ($core_lx + $core_ux) / 2} {
        set west_edge [expr {max($west_edge, [um [$box xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [um [$box xMin]])}]
    }
    lappend macro_rows [list [um [$box yMin]] [um [$box yMax]]]
}
set macro_rows [lsort -unique -real -index 0 $macro_rows]
set stack_top [lindex $macro_rows end 1]

# Channels are the gaps between macro rows that are wide enough for cells
set channels {}
for {set row 1} {$row < [llength $macro_rows]} {incr row} {
    set gap_bottom [lindex $macro_rows [expr {$row - 1}] 1]
    set gap_top [lindex $macro_rows $row 0]
    if {$gap_top - $gap_bottom > 40} {
        lappend channels [expr {($gap_bottom + $gap_top) / 2}]
    }
}
if {[llength $channels] != 2} {
    utl::error FLW 20 "expected two macro channels, found [llength $channels]"
}

# RIBS
# Channel ribs run the full width, one rib serves the spine between them, and two serve the north band.
set centre [expr {($core_lx + $core_ux) / 2}]
set north_height [expr {$core_uy - $stack_top}]
set ribs [list \
    [list channel_south [lindex $channels 0] full] \
    [list spine [expr {([lindex $channels 0] + [lindex $channels 1]) / 2}] spine] \
    [list channel_north [lindex $channels 1] full] \
    [list band_south [expr {$stack_top + $north_height * 0.28}] full] \
    [list band_north [expr {$stack_top + $north_height * 0.72}] full]]

proc rib_of {x y} {
    set in_stack [expr {$x < $::west_edge || $x > $::east_edge}]
    set best ""
    set best_distance 1e9
    foreach rib $::ribs {
        lassign $rib name rib_y span
        if {$span eq "spine" && $in_stack} {
            continue
        }
        if {$in_stack && $y < $::stack_top && ![string match channel_* $name]} {
            continue
        }
        set distance [expr {abs($y - $rib_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# CLOCK GATES BY LOCATION
# Data can pull a gate's few flops far apart (a readout slice spans up to 265 um), and the gate's weak
# output then misses the clock slew limit. Such a gate is copied once for each group of its flops that
# lie within gate_reach of each other, and every copy is placed among its own flops. In trial T1, six
# flops over 55 to 70 um reached 151 to 167 ps at typical against the limit of 150, and none over 50 um
# passed 137 ps, so a group of six or more that spans more than 45 um is halved along its longer side.
set gate_reach 30
set gate_span 60
set ::wide_gate_loads 6
set ::wide_gate_span 45
proc group_span {group} {
    set xs [lmap member $group {lindex $member 1}]
    set ys [lmap member $group {lindex $member 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc halve_wide {group} {
    global wide_gate_loads wide_gate_span
    if {[llength $group] < $wide_gate_loads || [group_span $group] <= $wide_gate_span} {
        return [list $group]
    }
    set xs [lmap member $group {lindex $member 1}]
    set ys [lmap member $group {lindex $member 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
set gate_copies 0
set copy_inputs {}
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc move_to {inst x y} {
    set x [expr {[dbu_of $x] - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[dbu_of $y] - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach gate [$block getInsts] {
    if {![string match sg13g2_*gcp_* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {}
    set xs {}
    set ys {}
    lassign [centre_of $gate] gate_x gate_y
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre_of [$iterm getInst]] x y
            lappend loads [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $loads]} {
        continue
    }
    lappend xs $gate_x
    lappend ys $gate_y
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $gate_span && ([llength $loads] < $::wide_gate_loads || $span <= $::wide_gate_span)} {
        continue
    }

    # Groups by single linkage
    set groups {}
    foreach load $loads {
        lassign $load - x y
        set joined [list $load]
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $gate_reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        set groups [linsert $rest end $joined]
    }
    set groups [concat {*}[lmap group $groups {halve_wide $group}]]

    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
        if {$index == 0} {
            move_to $gate $x $y
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] clk_gate_copy_${gate_copies}_cell]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                if {[[$iterm getNet] getSigType] ne "CLOCK"} {
                    lappend copy_inputs [[$iterm getNet] getName]
                }
            }
        }
        set copy_net [odb::dbNet_create $block clk_gate_copy_$gate_copies]
        [$copy findITerm GCLK] connect $copy_net
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        move_to $copy $x $y
        incr gate_copies
    }
}
puts "clock: $gate_copies clock gate copies for spread flops"

# COPY INPUT FANOUT
# The copies join their gates' enable and test enable nets, which the placement's fanout trees left with up
# to eight loads. A net over the limit keeps the loads nearest its driver, and the rest move in groups by
# position to new buffers on that net, which the placement after the tree legalizes.
set fanout_limit 8
set fanout_buffer [$db findMaster sg13g2_buf_4]
set fanout_splits 0
foreach input_name [lsort -unique $copy_inputs] {
    set net [$block findNet $input_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[centre_of [$iterm getInst]]]
        }
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 23 "[$net getName] has [llength $loads] loads and no driver"
    }
    lassign [centre_of [$driver getInst]] driver_x driver_y
    set loads [lsort -real -index 3 [lmap load $loads {
        lassign $load iterm x y
        list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]]
    set buffers 1
    while {$fanout_limit - $buffers + $buffers * $fanout_limit < [llength $loads]} {
        incr buffers
    }
    set moved [lrange $loads [expr {$fanout_limit - $buffers}] end]
    set xs [lmap load $moved {lindex $load 1}]
    set ys [lmap load $moved {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set moved [lsort -real -index $axis $moved]
    set size [expr {([llength $moved] + $buffers - 1) / $buffers}]
    for {set first 0} {$first < [llength $moved]} {incr first $size} {
        set group [lrange $moved $first [expr {$first + $size - 1}]]
        set branch_name gate_copy_fanout_$fanout_splits
        set buffer [odb::dbInst_create $block $fanout_buffer ${branch_name}_buffer]
        set branch [odb::dbNet_create $block $branch_name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        move_to $buffer [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
            [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        incr fanout_splits
    }
}
puts "clock: $fanout_splits buffers on gate input nets over $fanout_limit loads"

# SCAN ORDER
# Each flop's chain and place in it, followed from scan_in through the SCD pins and any buffers between
proc next_scan_flop {net} {
    set pending [list $net]
    for {set depth 0} {$depth < 12 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [$iterm getInst]
                }
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set pending $next
    }
    return ""
}
set scan_place {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set flop [next_scan_flop [$port getNet]]
    for {set position 0} {$flop ne "" && ![dict exists $scan_place $flop]} {incr position} {
        dict set scan_place $flop [list $chain $position]
        set flop [next_scan_flop [[$flop findITerm Q] getNet]]
    }
}
puts "clock: [dict size $scan_place] flops in $chain scan chains"

proc scan_place_of {inst} {
    if {[dict exists $::scan_place $inst]} {
        return [dict get $::scan_place $inst]
    }
    set first {1000 0}
    if {[string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            set flop [$iterm getInst]
            if {![dict exists $::scan_place $flop]} {
                continue
            }
            lassign [dict get $::scan_place $flop] chain position
            if {$chain < [lindex $first 0] || ($chain == [lindex $first 0] && $position < [lindex $first 1])} {
                set first [list $chain $position]
            }
        }
    }
    return $first
}

# SINKS
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set sinks {}
set macro_sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        utl::error FLW 21 "clk root net has a driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_sinks [list $iterm $x $y]
        continue
    }
    # A sink takes the rib of the middle of its scan stitch band, so that a chain that walks the band
    # crosses to the next rib once rather than at every flop on either side of the boundary
    set side [expr {$x < $centre ? "west" : "east"}]
    set band_y [expr {(floor($y / $scan_band) + 0.5) * $scan_band}]
    dict lappend sinks [rib_of $x $band_y],$side [list $iterm $x $y]
}
puts "clock: [llength [$root_net getITerms]] clk sinks, [llength $macro_sinks] macros, [dict size $sinks] rib halves"

# Buffers take the name of the net that they drive with a suffix, since a netlist cannot give a cell and a
# wire one name
proc place_buffer {name master x y} {
    set inst [odb::dbInst_create $::block $master ${name}_buffer]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {max([$::core xMin], min([$::core xMax] - $width, [dbu_of $x] - $width / 2))}]
    set y [expr {max([$::core yMin], min([$::core yMax] - $height, [dbu_of $y] - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst net} {
    [$inst findITerm A] connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc output_net {inst name} {
    set net [new_net $name]
    [$inst findITerm X] connect $net
    return $net
}

# Disconnect every sink from the port net first
foreach iterm [$root_net getITerms] {
    $iterm disconnect
}

# SPINE AND ROOT
# The root buffer sits at the pin and drives the spine buffer at the middle of the rib rows, so that the
# spine reaches the south and north ribs at about the same time.
set port_box [$clock_port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root [place_buffer clk_root $trunk_buffer $port_x [expr {$core_ly + 4}]]
drive $root $root_net
set rib_ys [lmap rib $ribs {lindex $rib 1}]
set spine_y [expr {([tcl::mathfunc::min {*}$rib_ys] + [tcl::mathfunc::max {*}$rib_ys]) / 2}]
set spine [place_buffer clk_spine $trunk_buffer $centre $spine_y]
drive $spine [output_net $root clk_root]
set spine_net [output_net $spine clk_spine]

set tap_nets {}
set tap_count 0
foreach rib $ribs {
    lassign $rib rib_name rib_y span
    set row [place_buffer clk_row_$rib_name $trunk_buffer $centre $rib_y]
    drive $row $spine_net
    set row_net [output_net $row clk_row_$rib_name]

    foreach side {west east} {
        set rib_macros {}
        foreach macro $macro_sinks {
            lassign $macro iterm x y
            set macro_side [expr {$x < $centre ? "west" : "east"}]
            if {$macro_side eq $side && [string match channel_* $rib_name] && [rib_of $x $y] eq $rib_name} {
                lappend rib_macros $iterm
            }
        }
        if {![dict exists $sinks $rib_name,$side] && ![llength $rib_macros]} {
            continue
        }
        # Each half rib is driven from its middle, which halves its longest wire
        set rib_lx [expr {$span eq "spine" ? $west_edge : $core_lx}]
        set rib_ux [expr {$span eq "spine" ? $east_edge : $core_ux}]
        set half_x [expr {$side eq "west" ? ($rib_lx + $centre) / 2 : ($centre + $rib_ux) / 2}]
        set half [place_buffer clk_rib_${rib_name}_$side $trunk_buffer $half_x $rib_y]
        drive $half $row_net
        set rib_net [output_net $half clk_rib_${rib_name}_$side]

        # Macros hang on a buffer of their own from their channel's rib, ahead of the tap and leaf levels, so
        # that they are clocked early. The buffer keeps the macro pins off the rib, which the router would
        # otherwise take for a leaf net and route on the signal layers.
        set macro_loads 0
        if {[llength $rib_macros]} {
            set pin_x 0.0
            foreach iterm $rib_macros {
                set pin_x [expr {$pin_x + [um [lindex [$iterm getAvgXY] 1]]}]
            }
            set pin_x [expr {$pin_x / [llength $rib_macros]}]
            set macro_buffer [place_buffer clk_macro_${rib_name}_$side $tap_buffer $pin_x $rib_y]
            drive $macro_buffer $rib_net
            set macro_net [output_net $macro_buffer clk_macro_${rib_name}_$side]
            foreach iterm $rib_macros {
                $iterm connect $macro_net
            }
            set macro_loads 1
        }

        # Taps take the half rib's sinks in scan order, so that a chain leaves a tap only where it leaves the
        # rib or the tap is full. A scan path between taps has the whole rib and tap delay off its common
        # clock path, and with the aged derates that alone costs it about 0.2 ns of hold slack. A clock gate
        # takes the place of its first flop, and sinks outside the chains follow by position along the rib.
        set tap_groups {}
        if {[dict exists $sinks $rib_name,$side]} {
            set keyed {}
            foreach sink [dict get $sinks $rib_name,$side] {
                set inst [[lindex $sink 0] getInst]
                set place [scan_place_of $inst]
                lappend keyed [list {*}$place [lindex $sink 1] $sink]
            }
            set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
            set group [lmap entry $keyed {lindex $entry 3}]
            set chains [lmap entry $keyed {lindex $entry 0}]
            set tap_limit [expr {$rib_taps + 2 - $macro_loads}]
            set by_chain [expr {[llength [lsort -unique $chains]] <= $tap_limit}]
            set count_limit $tap_sinks
            while 1 {
                set groups {}
                set members {}
                set last_chain ""
                foreach sink $group chain $chains {
                    if {[llength $members] >= $count_limit || ($by_chain && [llength $members] && $chain ne $last_chain)} {
                        lappend groups $members
                        set members {}
                    }
                    lappend members $sink
                    set last_chain $chain
                }
                lappend groups $members
                if {[llength $groups] <= $tap_limit} {
                    break
                }
                set count_limit [expr {int($count_limit * 1.15)}]
            }
            for {set tap 0} {$tap < [llength $groups]} {incr tap} {
                lappend tap_groups clk_tap_${rib_name}_${side}_$tap [lindex $groups $tap]
            }
        }

        foreach {tap_name members} $tap_groups {
            set xs [lsort -real [lmap member $members {lindex $member 1}]]
            set tap_x [lindex $xs [expr {[llength $xs] / 2}]]
            set tap_inst [place_buffer $tap_name $tap_buffer $tap_x $rib_y]
            drive $tap_inst $rib_net
            set tap_net [output_net $tap_inst $tap_name]
            foreach member $members {
                [lindex $member 0] connect $tap_net
            }
            lappend tap_nets [$tap_net getName]
            incr tap_count
            puts [format "clock: tap %s %5d sinks at %.0f %.0f" [$tap_net getName] [llength $members] $tap_x $rib_y]
        }
    }
}

set unplaced_macros 0
foreach macro $macro_sinks {
    if {[[lindex $macro 0] getNet] eq "NULL"} {
        incr unplaced_macros
    }
}
if {$unplaced_macros} {
    utl::error FLW 22 "$unplaced_macros macro clock pins found no channel rib"
}
puts "clock: $tap_count taps on [llength $ribs] ribs"

# LEAF TREES
# Only the tap nets and reg_clk are handed to the tree builder, or it would buffer the trunk again.
# Gated nets that drive more than the fanout limit are listed too.
set clock_nets $tap_nets
lappend clock_nets [[[$block findBTerm reg_clk] getNet] getName]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 9} {
        lappend clock_nets [$gated getName]
    }
}

# Left to itself the builder takes sg13g2_buf_16 at every level, and in 1.1 those buffers drew 77 mW of the
# 82 mW clock network. A leaf of at most eight flops needs no more than buf_4, and the levels above it buf_8.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -clk_nets $clock_nets]
puts "clock: [llength $clock_nets] nets to the tree builder"
