# CLOCK TRUNK
# The macros block Metal1 to Metal4, so clk gets a spine up the centre and ribs along the channel rows, the
# spine and the north band. Trunk buffers are placed here; the tree builder then grows a leaf tree from each
# tap. Every trunk level is one buffer, so all taps sit four buffers below the port.

# The flow sources hooks inside a procedure, so the procedures below share these as globals
global block dbu core ribs west_edge east_edge stack_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_buffer [$db findMaster sg13g2_buf_16]
set tap_buffer [$db findMaster sg13g2_buf_8]
set tap_sinks 320
set tap_span 400
set rib_taps 6

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu_of {value} {
    return [expr {round($value * $::dbu)}]
}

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
    set side [expr {$x < $centre ? "west" : "east"}]
    dict lappend sinks [rib_of $x $y],$side [list $iterm $x $y]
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
        if {![dict exists $sinks $rib_name,$side]} {
            continue
        }

        # Taps take the half rib's sinks in order along it, each group limited in count and in span
        set group [lsort -real -index 1 [dict get $sinks $rib_name,$side]]
        set tap_limit [expr {$rib_taps + 2 - $macro_loads}]
        set count_limit $tap_sinks
        set span_limit $tap_span
        while 1 {
            set groups {}
            set members {}
            foreach sink $group {
                if {[llength $members] >= $count_limit || ([llength $members] && [lindex $sink 1] - [lindex $members 0 1] > $span_limit)} {
                    lappend groups $members
                    set members {}
                }
                lappend members $sink
            }
            lappend groups $members
            if {[llength $groups] <= $tap_limit} {
                break
            }
            set count_limit [expr {int($count_limit * 1.15)}]
            set span_limit [expr {$span_limit * 1.15}]
        }
        for {set tap 0} {$tap < [llength $groups]} {incr tap} {
            set members [lindex $groups $tap]
            set xs [lsort -real [lmap member $members {lindex $member 1}]]
            set tap_x [lindex $xs [expr {[llength $xs] / 2}]]
            set tap_inst [place_buffer clk_tap_${rib_name}_${side}_$tap $tap_buffer $tap_x $rib_y]
            drive $tap_inst $rib_net
            set tap_net [output_net $tap_inst clk_tap_${rib_name}_${side}_$tap]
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
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $clock_nets]
puts "clock: [llength $clock_nets] nets to the tree builder"
