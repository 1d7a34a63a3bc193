source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
read_sdc $::env(ECO_SOURCE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc is_diode {inst} {
    string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc is_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# The trunk route leaves its paths FIXED
proc is_fixed {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    expr {[$decoder getWireType] eq "FIXED"}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Pins on a net that take its signal, antenna diodes aside
proc load_count {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest pin of a net to a point, cells that are not placed yet aside
proc net_distance {net point} {
    set best 1e18
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set best [expr {min($best, [distance [centre $inst] $point])}]
    }
    foreach bterm [$net getBTerms] {
        set best [expr {min($best, [distance [bterm_centre $bterm] $point])}]
    }
    return $best
}

# Nets that carry a net's signal through buffers only, the net itself first
set equivalents [dict create]
proc equivalent_nets {root} {
    global equivalents
    set key [$root getName]
    if {[dict exists $equivalents $key]} {
        return [dict get $equivalents $key]
    }
    set found [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL" && $next ni $found} {
                    lappend found $next
                    lappend pending $next
                }
            }
        }
    }
    dict set equivalents $key $found
    return $found
}

# The nearest net with fanout room that carries the root's signal, else the nearest. Loads chosen but
# not yet connected count against the room.
set planned [dict create]
proc nearest_net {root point} {
    global fanout_limit planned
    set best NULL
    set best_distance 1e18
    set full NULL
    set full_distance 1e18
    foreach net [equivalent_nets $root] {
        set gap [net_distance $net $point]
        set loads [load_count $net]
        if {[dict exists $planned [$net getName]]} {
            incr loads [dict get $planned [$net getName]]
        }
        if {$loads < $fanout_limit} {
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        } elseif {$gap < $full_distance} {
            set full $net
            set full_distance $gap
        }
    }
    expr {$best ne "NULL" ? $best : $full}
}

# EDIT LIST
set removals {}
set connections {}
set flops {}
set gates {}
set edits [open $::env(ECO_EDIT_LIST)]
while {[gets $edits line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        remove { lappend removals [lindex $fields 1] }
        connect { lappend connections [lrange $fields 1 end] }
        flop { lappend flops [lrange $fields 1 end] }
        gate { lappend gates [lrange $fields 1 end] }
        default { utl::error FLW 60 "unparsed line of the edit list: $line" }
    }
}
close $edits
puts "edit: [llength $removals] registers to remove, [llength $connections] register pins to change,\
    [llength $flops] registers and [llength $gates] gates to add"

# SNAPSHOT
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_terms {net} {
    list [lsort -integer [lmap term [$net getITerms] {$term getId}]] [llength [$net getBTerms]]
}
set terms_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set terms_before [$net getName] [net_terms $net]
    }
}

# The route stage's layer ranges and adjustments, so that the changed nets get the same guides
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# SCAN CHAINS
# A chain is followed from its scan input through buffers to the next scan data pin, and so on to its scan
# output. The last element is the pin or port on the exclusive path from the last flop to scan_out.
proc chain_step {net} {
    set pending [list $net]
    set seen [list $net]
    set found {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL" && $next ni $seen} {
                    lappend seen $next
                    lappend pending $next
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 61 "the scan path from [$net getName] reaches [llength $found] scan pins or ports"
    }
    return [lindex $found 0]
}

proc chain_walk {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        lassign [chain_step $net] kind next
        if {$kind eq "port"} {
            break
        }
        lappend flops $next
        if {[llength $flops] > 100000} {
            utl::error FLW 62 "scan chain $index does not end"
        }
        set net [[$next findITerm Q] getNet]
    }
    return $flops
}

proc chain_lengths {} {
    set lengths {}
    for {set index 0} {[$::block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        lappend lengths [llength [chain_walk $index]]
    }
    return $lengths
}
puts "edit: scan chain lengths before [chain_lengths]"

# NEW CELLS
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 63 "net $name exists already"
    }
    return $net
}

set added_cells {}
foreach gate $gates {
    lassign $gate index master
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_fn_$index]
    if {$inst eq "NULL"} {
        utl::error FLW 64 "cannot add eco_fn_$index ($master)"
    }
    lappend added_cells $inst
    foreach pin [lrange $gate 2 end] {
        lassign [split $pin :] name ref
        if {[[$inst findITerm $name] getIoType] eq "OUTPUT"} {
            [$inst findITerm $name] connect [new_net eco_fn_net_[string range $ref 4 end]]
        }
    }
}

# New registers are scan flops, as every register of the database is
set new_flops {}
foreach flop $flops {
    lassign $flop name master
    set master [string map {sg13g2_dfrbp sg13g2_sdfrbp} $master]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 64 "cannot add $name ($master)"
    }
    lappend added_cells $inst
    lappend new_flops $inst
    [$inst findITerm Q] connect [new_net eco_fn_q_[llength $new_flops]]
}

# Every input pin of a new cell or changed register, with its reference
set consumers {}
foreach gate $gates {
    set inst [$block findInst eco_fn_[lindex $gate 0]]
    foreach pin [lrange $gate 2 end] {
        lassign [split $pin :] name ref
        if {[[$inst findITerm $name] getIoType] ne "OUTPUT"} {
            lappend consumers [list $inst $name $ref]
        }
    }
}
foreach flop $flops {
    set inst [$block findInst [lindex $flop 0]]
    foreach pin [lrange $flop 2 end] {
        lassign [split $pin :] name ref
        lappend consumers [list $inst $name $ref]
    }
}
set loosened {}
foreach connection $connections {
    lassign $connection name pin ref
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 65 "register $name of the edit list is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend loosened [[$iterm getNet] getName]
        $iterm disconnect
    }
    lappend consumers [list $inst $pin $ref]
    puts "edit: [$inst getName]/$pin changes"
}

# The net that a reference names, before any choice among its buffered copies
set tie_count 0
proc root_net {ref} {
    global block db tie_count added_cells
    set value [string range $ref [expr {[string first = $ref] + 1}] end]
    switch -glob $ref {
        new=* {
            return [$block findNet eco_fn_net_$value]
        }
        port=* {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} {
                utl::error FLW 66 "port $value of the edit list is not in the database"
            }
            return [$bterm getNet]
        }
        pin=* {
            set split [string last / $value]
            set inst [$block findInst [string range $value 0 $split-1]]
            if {$inst eq "NULL"} {
                utl::error FLW 66 "cell of $value is not in the database"
            }
            set net [[$inst findITerm [string range $value $split+1 end]] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 66 "$value has no net in the database"
            }
            return $net
        }
        const=* {
            set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] eco_fn_tie_[incr tie_count]]
            lappend added_cells $tie
            set net [new_net eco_fn_tie_net_$tie_count]
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
    }
    utl::error FLW 67 "unknown reference $ref"
}

# PLACES
# Each new cell starts at the mean of its fixed anchors and of its new neighbours, repeated until the
# positions settle. Clock, reset and scan pins are left out, because their nets span the block.
set global_pins {CLK RESET_B SCE SCD}
proc anchor_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] ne "NONE"} {
        return [centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        return [bterm_centre $bterm]
    }
    return ""
}

proc settle {anchors neighbours cells} {
    set positions [dict create]
    set all {}
    foreach cell $cells {
        lappend all {*}[dict get $anchors $cell]
    }
    set x 0
    set y 0
    foreach point $all {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set start [list [expr {$x / max(1, [llength $all])}] [expr {$y / max(1, [llength $all])}]]
    foreach cell $cells {
        dict set positions $cell $start
    }
    for {set round 0} {$round < 50} {incr round} {
        set next [dict create]
        foreach cell $cells {
            set points [dict get $anchors $cell]
            foreach other [dict get $neighbours $cell] {
                lappend points [dict get $positions $other]
            }
            if {![llength $points]} {
                dict set next $cell [dict get $positions $cell]
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set next $cell [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set positions $next
    }
    return $positions
}

proc consumer_net {consumer chosen} {
    if {[dict exists $::tie_nets $consumer]} {
        return [dict get $::tie_nets $consumer]
    }
    if {[dict exists $chosen $consumer]} {
        return [dict get $chosen $consumer]
    }
    return [root_net [lindex $consumer 2]]
}

proc is_added {inst} {
    expr {[lsearch -exact $::added_cells $inst] >= 0}
}

proc placement_graph {consumers chosen} {
    global block global_pins added_cells
    set anchors [dict create]
    set neighbours [dict create]
    foreach cell $added_cells {
        dict set anchors $cell {}
        dict set neighbours $cell {}
    }
    foreach consumer $consumers {
        lassign $consumer inst pin ref
        if {$pin in $global_pins} continue
        set net [consumer_net $consumer $chosen]
        set driver [$net getFirstOutput]
        set source [expr {$driver ne "NULL" && [is_added [$driver getInst]] ? [$driver getInst] : ""}]
        set sink [expr {[is_added $inst] ? $inst : ""}]
        if {$source ne "" && $sink ne ""} {
            dict lappend neighbours $sink $source
            dict lappend neighbours $source $sink
        } elseif {$sink ne ""} {
            set point [anchor_point $net]
            if {[dict exists $chosen $consumer] && [dict exists $::positions $sink]} {
                set point [nearest_point $net [dict get $::positions $sink]]
            }
            if {$point ne ""} {
                dict lappend anchors $sink $point
            }
        } elseif {$source ne ""} {
            dict lappend anchors $source [centre $inst]
        }
    }
    return [list $anchors $neighbours]
}

proc nearest_point {net point} {
    set best ""
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set here [centre $inst]
        if {[distance $here $point] < $best_distance} {
            set best $here
            set best_distance [distance $here $point]
        }
    }
    foreach bterm [$net getBTerms] {
        set here [bterm_centre $bterm]
        if {[distance $here $point] < $best_distance} {
            set best $here
            set best_distance [distance $here $point]
        }
    }
    return $best
}

# Ties are made once, so their references resolve to the same net in both rounds
set tie_nets [dict create]
foreach consumer $consumers {
    lassign $consumer inst pin ref
    if {[string match const=* $ref]} {
        dict set tie_nets $consumer [root_net $ref]
    }
}

# First round from the drivers' own places, second from the nearest buffered copies
lassign [placement_graph $consumers [dict create]] anchors neighbours
set positions [settle $anchors $neighbours $added_cells]
set chosen [dict create]
foreach consumer $consumers {
    lassign $consumer inst pin ref
    if {$pin eq "CLK" || [string match new=* $ref] || [string match const=* $ref]} {
        continue
    }
    set point [expr {[dict exists $positions $inst] ? [dict get $positions $inst] : [centre $inst]}]
    set root [root_net $ref]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [is_added [$driver getInst]]} {
        dict set chosen $consumer $root
    } else {
        dict set chosen $consumer [nearest_net $root $point]
        dict incr planned [[dict get $chosen $consumer] getName]
    }
}
lassign [placement_graph $consumers $chosen] anchors neighbours
set positions [settle $anchors $neighbours $added_cells]

# CONNECTIONS
foreach consumer $consumers {
    lassign $consumer inst pin ref
    if {$pin eq "CLK"} continue
    [$inst findITerm $pin] connect [consumer_net $consumer $chosen]
}
set planned [dict create]
foreach {cell point} $positions {
    set master [$cell getMaster]
    set x [expr {[lindex $point 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
}

# CLOCK
# A new register joins the nearest leaf net of its own clock that has room, within a reach that keeps the
# added wire short; failing that, it gets a new leaf buffer of the leaf's type beside the leaf's parent
set clock_reach [expr {200 * $dbu}]
set clock_buffers 0
set clock_nets {}
# Leaves drive registers and no buffer, and keep wires that the route may redraw (trunk wires are FIXED)
proc clock_leaves {root} {
    set leaves {}
    foreach net [equivalent_nets $root] {
        set flops 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr flops [is_flop [$iterm getInst]]
                incr buffers [is_buffer [$iterm getInst]]
            }
        }
        if {$flops > 0 && $buffers == 0 && ([$net getWire] eq "NULL" || ![is_fixed [$net getWire]])} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach consumer $consumers {
    lassign $consumer inst pin ref
    if {$pin ne "CLK"} continue
    set point [centre $inst]
    set leaves {}
    set root [root_net $ref]
    dict unset equivalents [$root getName]
    foreach leaf [clock_leaves $root] {
        lappend leaves [list [distance [centre [[$leaf getFirstOutput] getInst]] $point] $leaf]
    }
    set leaves [lsort -real -index 0 $leaves]
    set target NULL
    foreach entry $leaves {
        lassign $entry gap leaf
        if {$gap > $clock_reach} break
        if {[load_count $leaf] < $fanout_limit} {
            set target $leaf
            break
        }
    }
    if {$target eq "NULL"} {
        foreach entry $leaves {
            set leaf_buffer [[lindex $entry 1] getFirstOutput]
            set parent [[[$leaf_buffer getInst] findITerm A] getNet]
            if {[load_count $parent] < $fanout_limit} {
                set buffer [odb::dbInst_create $block [[$leaf_buffer getInst] getMaster] eco_fn_clkbuf_[incr clock_buffers]]
                lappend added_cells $buffer
                [$buffer findITerm A] connect $parent
                set target [new_net eco_fn_clknet_$clock_buffers]
                $target setSigType CLOCK
                [$buffer findITerm X] connect $target
                lassign $point x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                puts "edit: new leaf buffer [$buffer getName] under [$parent getName]"
                break
            }
        }
    }
    if {$target eq "NULL"} {
        utl::error FLW 68 "no clock leaf or parent with room for [$inst getName]"
    }
    puts "edit: [$inst getName] on clock leaf [$target getName],\
        [format %.1f [expr {[distance [centre [[$target getFirstOutput] getInst]] $point] / double($dbu)}]] um from its buffer"
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $target
    if {$target ni $clock_nets} {
        lappend clock_nets $target
    }
}
foreach net $clock_nets {
    puts "edit: clock leaf [$net getName] has [load_count $net] loads"
}

# SCAN
# New registers join the end of the nearest clk chain, in placement order from its last flop, and take
# their scan enable from the nearest buffered copy of scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $new_flops {
    [$inst findITerm SCE] connect [nearest_net $scan_enable [centre $inst]]
}
set clock_domain [lmap net [equivalent_nets [[$block findBTerm clk] getNet]] {$net getName}]
if {[llength $new_flops]} {
    set x 0
    set y 0
    foreach inst $new_flops {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set middle [list [expr {$x / [llength $new_flops]}] [expr {$y / [llength $new_flops]}]]
    set best_chain -1
    set best_distance 1e18
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set last [lindex [chain_walk $index] end]
        if {[[[$last findITerm CLK] getNet] getName] ni $clock_domain} continue
        if {[distance [centre $last] $middle] < $best_distance} {
            set best_chain $index
            set best_distance [distance [centre $last] $middle]
        }
    }
    if {$best_chain < 0} {
        utl::error FLW 69 "no clk scan chain found"
    }
    set last [lindex [chain_walk $best_chain] end]
    lassign [chain_step [[$last findITerm Q] getNet]] kind tail

    # The element that leads to scan_out is moved to the new last flop. It must lie on the last flop's
    # own path, not on a buffer that also drives other loads.
    set last_q [[$last findITerm Q] getNet]
    set element $tail
    set net [$tail getNet]
    while {$net ne $last_q} {
        set driver [[$net getFirstOutput] getInst]
        if {[load_count $net] != 1 || ![is_buffer $driver]} {
            utl::error FLW 70 "the path from [$last getName] to scan_out is shared at [$net getName]"
        }
        set element [$driver findITerm A]
        set net [$element getNet]
    }

    # Placement order, from the chain's last flop
    set order {}
    set left $new_flops
    set point [centre $last]
    while {[llength $left]} {
        set best ""
        set best_distance 1e18
        foreach inst $left {
            if {[distance [centre $inst] $point] < $best_distance} {
                set best $inst
                set best_distance [distance [centre $inst] $point]
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set point [centre $best]
    }

    # A synchronizer's first stage takes its D from a tie or from the other clock, and may not end a chain
    set data [[[lindex $order end] findITerm D] getNet]
    if {$data ne "NULL" && [$data getFirstOutput] ne "NULL"} {
        set source [[$data getFirstOutput] getInst]
        if {[string match sg13g2_tie* [[$source getMaster] getName]]
            || ([is_flop $source] && [[[$source findITerm CLK] getNet] getName] ni $clock_domain)} {
            utl::error FLW 71 "the chain would end on [[lindex $order end] getName], a synchronizer first stage"
        }
    }

    set previous $last_q
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $element disconnect
    $element connect $previous
    puts "edit: [llength $order] registers appended to scan chain $best_chain after [$last getName],\
        now [llength [chain_walk $best_chain]] flops"
}

# REMOVED REGISTERS
# The chain is closed around each: its successor on the chain takes the removed flop's scan data net
set removed_cells {}
set removed_outputs {}
foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 72 "register $name of the edit list is not in the database"
    }
    set scan_data [[$inst findITerm SCD] getNet]
    lassign [chain_step [[$inst findITerm Q] getNet]] kind next
    if {$kind eq "port"} {
        utl::error FLW 73 "$name ends its scan chain"
    }
    lappend loosened [[[$next findITerm SCD] getNet] getName]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $scan_data
    lappend removed_outputs [[[$inst findITerm Q] getNet] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[[$iterm getMTerm] getName] ni {CLK Q}} {
            lappend loosened [$net getName]
        }
        $iterm disconnect
    }
    lappend removed_cells [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# DEAD GATES
# Every 1.0 cell whose outputs now drive nothing goes, and the nets that it read are looked at again.
# Registers, macros, clock gates and cells without outputs stay.
set pending $loosened
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [load_count $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $added_cells $inst] >= 0 || [is_flop $inst] || [$inst isBlock]
            || [string match sg13g2_slgcp* $master] || [string match sg13g2_sdfrbp* $master]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
                set live 1
            }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend pending [$input getName]
            }
        }
        lappend removed_cells [list [$inst getName] $master]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} {
            lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Nothing may still read a removed register
foreach name $removed_outputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        utl::error FLW 74 "$name is left without a driver, but [llength [$net getITerms]] pins still read it"
    }
    odb::dbNet_destroy $net
}

# UNCONNECTED PINS
global_connect
set open_pins 0
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            puts "edit: open pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
puts "edit: $open_pins unconnected pins on new cells"
if {$open_pins > 0} {
    utl::error FLW 75 "new cells have unconnected pins"
}

# LEGALIZATION
# 1.0's cells are locked, so that only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set changes [open $::env(REPORTS_DIR)/edit_changes.txt w]
set moved 0
set touched [dict create]
set farthest 0
set far 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts $changes "added $name [[$inst getMaster] getName] [$inst getLocation]"
        if {[dict exists $positions $inst]} {
            set shift [distance [centre $inst] [dict get $positions $inst]]
            set farthest [expr {max($farthest, $shift)}]
            incr far [expr {$shift > 20 * $dbu}]
        }
    } else {
        lassign [dict get $cells_before $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
            continue
        }
        puts $changes "moved $name $master $location [$inst getLocation]"
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach entry [lsort -index 0 $removed_cells] {
    puts $changes "removed [join $entry " "]"
}
close $changes
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
        dict set touched $name $net
    }
}
puts "edit: [llength $added_cells] cells added, [llength $removed_cells] removed, $moved moved, 0 resized,\
    [dict size $touched] nets touched"
puts "edit: the new cells moved at most [format %.1f [expr {$farthest / double($dbu)}]] um in legalization,\
    $far of them more than 20 um"
puts "edit: scan chain lengths after [chain_lengths]"
set instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        incr instances
    }
}
puts "edit: [llength [$block getNets]] nets, $instances cells before fill"
if {$moved > 0} {
    utl::error FLW 76 "$moved cells of 1.0 moved"
}

# CLOCK NETS OVER THE LIMIT
set over 0
foreach port {clk reg_clk} {
    foreach net [equivalent_nets [[$block findBTerm $port] getNet]] {
        if {[load_count $net] > $fanout_limit} {
            puts "edit: clock net [$net getName] has [load_count $net] loads"
            incr over
        }
    }
}
puts "edit: $over clock nets over $fanout_limit loads"

# TRUNK SPACING
# As in the repair pass: signal wires by a trunk wire are routed again, and every trunk wire is blocked,
# grown by the rule's spacing less the minimum, so that the nets routed here keep the rule's spacing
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
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 77 "trunk_spacing.py named an unknown net: $line"
        }
        dict set nets $name $net
    }
    close $places
    return $nets
}

set near_trunk [trunk_places edit_trunk_spacing]
set touched [dict merge $touched $near_trunk]
set blockages {}
set blocks [open $::env(RESULTS_DIR)/eco_trunk_blocks.txt]
while {[gets $blocks line] >= 0} {
    lassign [split $line " "] layer_name x1 y1 x2 y2
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2]
}
close $blocks
puts "edit: [dict size $near_trunk] nets by trunk wires routed again, [llength $blockages] trunk wires blocked"

# ROUTE
# The router misreads a kept path of extended points, so such wires are routed again too, but for the
# FIXED trunk wires, which it does not redraw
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

set extended 0
set trunks_touched 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[is_fixed [$net getWire]]} {
        if {[dict exists $touched [$net getName]]} {
            incr trunks_touched
        }
        continue
    }
    if {![dict exists $touched [$net getName]] && [has_extension [$net getWire]]} {
        dict set touched [$net getName] $net
        incr extended
    }
}
if {$trunks_touched > 0} {
    utl::warn FLW 78 "$trunks_touched trunk nets changed and are routed again without their FIXED wires"
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "edit: incremental route of [dict size $touched] nets, $extended of them with extended points"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/edit_congestion.rpt

proc route_nets {} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/edit_route_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
}
route_nets
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
    utl::error FLW 79 "the edit's route ended with $violations violations"
}

# BROKEN WIRES
# The router can write a kept wire back with a path of one point in place of a segment. Such nets are
# routed once more.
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

proc broken_nets {} {
    set broken {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [open_paths [$net getWire]]} {
            lappend broken $net
        }
    }
    return $broken
}

set broken [broken_nets]
puts "edit: [llength $broken] nets with a path of one point"
if {[llength $broken] > 0} {
    foreach net $broken {
        odb::dbWire_destroy [$net getWire]
    }
    route_nets
    set broken [broken_nets]
    if {[llength $broken] > 0 || [drt::detailed_route_num_drvs] > 0 || ![design_is_routed]} {
        utl::error FLW 81 "[llength $broken] nets still have a path of one point after a second route"
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/edit_antennas.log
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
set left [trunk_places edit_trunk_spacing_after]
if {[dict size $left] > 0} {
    utl::warn FLW 80 "[dict size $left] nets still pass trunk wires closer than the rule's spacing"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
orfs_write_db $::env(RESULTS_DIR)/6_0_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_edit.sdc
write_verilog $::env(RESULTS_DIR)/6_0_edit.v -remove_cells [find_physical_only_masters]
