# CLOCK LEAVES
# The global router keeps a clock net on the trunk layers only when no register, gate or macro clock pin
# hangs on it, and the tree builder leaves a few such pins on nets that also drive buffers. Each of them
# moves to the nearest child net with room, one buffer level later.
global leaf_block leaf_repeaters
set leaf_block [ord::get_db_block]
set leaf_repeaters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set fanout_limit 8

proc repeater_output {inst} {
    global leaf_repeaters
    set master [[$inst getMaster] getName]
    foreach pattern $leaf_repeaters {
        if {[string match $pattern $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return ""
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
set buffered 0
foreach port {clk reg_clk} {
    set pending [list [[$leaf_block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set children {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set child [repeater_output [$iterm getInst]]
            if {$child ne ""} {
                lappend children $child
            } elseif {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
                # A dummy load of the tree builder, with its output open
            } else {
                lappend sinks $iterm
            }
        }
        lappend pending {*}$children
        if {![llength $children] || ![llength $sinks]} {
            continue
        }

        foreach sink $sinks {
            lassign [centre [$sink getInst]] x y
            set best ""
            set best_distance 1e18
            foreach child $children {
                if {[load_count $child] >= $fanout_limit} {
                    continue
                }
                lassign [centre [[$child getFirstOutput] getInst]] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $child
                    set best_distance $distance
                }
            }
            $sink disconnect
            if {$best eq ""} {
                # Every child is full, so the sink gets a buffer of its own
                set name clk_leaf_buffer_$buffered
                set buffer [odb::dbInst_create $leaf_block [[ord::get_db] findMaster sg13g2_buf_4] $name]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set best [odb::dbNet_create $leaf_block clk_leaf_$buffered]
                $best setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $best
                lappend children $best
                incr buffered
            }
            $sink connect $best
            incr moved
        }
    }
}
puts "clock: $moved clock pins moved off trunk nets, $buffered new leaf buffers"

# FANOUT
# The tree builder can give a root buffer twice the kit's fanout limit of eight. Such a buffer gets a twin
# on the same input, and the twin takes the loads nearer to it.
set split 0
foreach net [$leaf_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [load_count $net] <= $fanout_limit} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [repeater_output [$driver getInst]] eq ""} {
        continue
    }
    set inst [$driver getInst]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set name [$net getName]_split
    set twin [odb::dbInst_create $leaf_block [$inst getMaster] ${name}_buffer]
    set location [$inst getLocation]
    $twin setLocation [lindex $location 0] [lindex $location 1]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $leaf_block $name]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm X] connect $twin_net

    # Loads are ordered along the wider side of their spread and the upper half moves
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[centre [$iterm getInst]]]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    incr split
}
puts "clock: $split buffers over the fanout limit split"
