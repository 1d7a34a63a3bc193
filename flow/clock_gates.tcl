# CLOCK GATES
# The tree builder takes a gate's clock pin for a sink and builds the gates of a tap their own subtree,
# as deep as the registers' one, so every gated flop is clocked a gate delay after the free-running flops
# of its tap. Where a tap's gated flops are late by more than gate_margin, each buffer at the top of its
# gate subtrees is taken out and its loads join the net above it, one buffer level less for those gates.
# A buffer is taken out only where the net above keeps to the fanout limit, and the taps are measured
# again after each round.
global gate_block gate_repeaters
set gate_block [ord::get_db_block]
set gate_repeaters {sg13g2_buf_* sg13g2_dlygate*}
set gate_fanout 8
set gate_margin 0.1

proc gate_driven {inst} {
    global gate_repeaters
    foreach pattern $gate_repeaters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return "NULL"
}

# The tree builder's dummy loads are inverters or buffers with their output open
proc is_dummy {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    return [expr {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] eq "NULL"}]
}

proc is_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc live_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_dummy [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Gates below a net, or an empty list when anything but gates and buffers lies below it
proc gates_below {net} {
    set gates {}
    foreach iterm [live_loads $net] {
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            lappend gates $inst
            continue
        }
        set output [gate_driven $inst]
        if {$output eq "NULL"} {
            return {}
        }
        set below [gates_below $output]
        if {![llength $below]} {
            return {}
        }
        lappend gates {*}$below
    }
    return $gates
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Gated and free-running register clock pins below a net
proc tap_flops {net} {
    set gated {}
    set free {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [live_loads $net] {
            set inst [$iterm getInst]
            set output [gate_driven $inst]
            if {$output ne "NULL"} {
                lappend pending $output
            } elseif {[is_gate $inst]} {
                set gclk [[$inst findITerm GCLK] getNet]
                if {$gclk ne "NULL"} {
                    lappend gated {*}[live_loads $gclk]
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend free $iterm
            }
        }
    }
    return [list $gated $free]
}

proc collapse {buffer} {
    global gate_block
    set above [[$buffer findITerm A] getNet]
    set below [[$buffer findITerm X] getNet]
    foreach iterm [$below getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_dummy $inst]} {
            odb::dbInst_destroy $inst
            continue
        }
        $iterm disconnect
        $iterm connect $above
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
}

set taps {}
foreach inst [$gate_block getInsts] {
    if {[string match clk_tap_* [$inst getName]] && [gate_driven $inst] ne "NULL"} {
        lappend taps $inst
    }
}

set removed 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set late {}
    foreach tap $taps {
        lassign [tap_flops [gate_driven $tap]] gated free
        if {[llength $gated] && [llength $free] >= $gate_fanout} {
            set lag [expr {[mean [lmap pin $gated {pin_arrival $pin}]] - [mean [lmap pin $free {pin_arrival $pin}]]}]
            if {$lag > $gate_margin} {
                lappend late $tap $lag
            }
        }
    }
    set lags [dict values $late]
    puts [format "clock gates: round %d, %d taps with gated flops late by %s ns" $round [llength $lags] \
        [expr {[llength $lags] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]] : "no more than $gate_margin"}]]
    if {![llength $late]} {
        break
    }

    # Top of each late tap's gate subtrees, largest first, as far as the tap net has room
    set changed 0
    foreach {tap lag} $late {
        set pending [list [gate_driven $tap]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set tops {}
            foreach iterm [live_loads $net] {
                set output [gate_driven [$iterm getInst]]
                if {$output eq "NULL"} {
                    continue
                }
                set gates [llength [gates_below $output]]
                if {$gates} {
                    lappend tops [list [$iterm getInst] [llength [live_loads $output]] $gates]
                } else {
                    lappend pending $output
                }
            }
            foreach top [lsort -integer -decreasing -index 2 $tops] {
                lassign $top buffer fanout
                if {[llength [live_loads $net]] - 1 + $fanout <= $gate_fanout} {
                    collapse $buffer
                    incr removed
                    incr changed
                }
            }
        }
    }
    if {!$changed} {
        break
    }
}
puts "clock gates: $removed buffers above gate subtrees removed"
