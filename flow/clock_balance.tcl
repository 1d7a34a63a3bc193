# CLOCK BALANCE
# Taps near the spine are early, because the rib wire to them is short. Each early tap gets delay cells
# at its input until the centre of its sinks' arrival range is within a step of the latest tap's. The
# arrivals run through the clock gates, and the centre of the range is used rather than the mean, because
# skew is set by the extreme sinks and a tap's few gated flops form a late tail that a mean hides.
global balance_block
set balance_block [ord::get_db_block]
set db [ord::get_db]
set delay_cells [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {$db findMaster $name}]
set balance_step 0.08

proc subtree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output X
            } elseif {[string match sg13g2_inv_* $master]} {
                set output Y
            } elseif {[string match sg13g2_slgcp_* $master]} {
                set output GCLK
            }
            if {$output eq ""} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[[$inst findITerm $output] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm $output] getNet]
            }
        }
    }
    return $sinks
}

proc centre_arrival {pins} {
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# TAPS AND THEIR SINKS
set taps {}
foreach inst [$balance_block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
        set sinks [subtree_sinks [[$inst findITerm X] getNet]]
        if {[llength $sinks]} {
            dict set taps $inst $sinks
        }
    }
}
if {![dict size $taps]} {
    utl::error FLW 30 "no clock taps found"
}

# DELAY INSERTION
# A delay cell goes between the rib and the tap buffer, beside the tap. Each tap takes the longest cell
# whose delay fits its deficit; the delays start as estimates and are updated from what each round measured.
set cell_delay [dict create sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.15]
set added 0
estimate_parasitics -placement
set centres {}
dict for {inst sinks} $taps {
    dict set centres $inst [centre_arrival $sinks]
}
set target [tcl::mathfunc::max {*}[dict values $centres]]
for {set round 0} {$round < 8} {incr round} {
    set inserted {}
    dict for {inst centre} $centres {
        set deficit [expr {$target - $centre}]
        set cell ""
        foreach candidate $delay_cells {
            if {[dict get $cell_delay [$candidate getName]] <= $deficit + $balance_step / 2} {
                set cell $candidate
                break
            }
        }
        if {$cell eq "" || $deficit < $balance_step} {
            continue
        }
        set input [$inst findITerm A]
        set rib_net [$input getNet]
        set name [$inst getName]_delay$round
        set delay [odb::dbInst_create $balance_block $cell $name]
        set location [$inst getLocation]
        $delay setLocation [lindex $location 0] [lindex $location 1]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $balance_block ${name}_net]
        $net setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $rib_net
        [$delay findITerm X] connect $net
        $input connect $net
        dict set inserted $inst [$cell getName]
        incr added
    }
    if {![dict size $inserted]} {
        break
    }

    # Measure what each cell gave; the target stays the latest tap's centre before balancing
    estimate_parasitics -placement
    set gains {}
    dict for {inst cell} $inserted {
        set centre [centre_arrival [dict get $taps $inst]]
        dict lappend gains $cell [expr {$centre - [dict get $centres $inst]}]
        dict set centres $inst $centre
    }
    dict for {cell values} $gains {
        dict set cell_delay $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts [format "clock balance: round %d, %d delay cells, target %.3f ns, cell delays %s" \
        $round [dict size $inserted] $target $cell_delay]
}

set values [dict values $centres]
puts [format "clock balance: tap centres %.3f to %.3f ns with %d delay cells" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $added]

# MACRO LEAD
# Each macro is clocked about macro_lead ahead of the registers in its channel, which covers most of its
# input hold. A macro that leads by more gets delay cells between its rib and its macro buffer, so that a
# channel made earlier by the gates' own balance does not leave the macros too far ahead.
set macro_lead 0.7
set macro_cells 0
foreach buffer [$balance_block getInsts] {
    if {![string match clk_macro_* [$buffer getName]]} {
        continue
    }
    set macro_pins {}
    set span {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set box [[$iterm getInst] getBBox]
            lappend span [$box xMin] [$box xMax]
        }
    }
    if {![llength $macro_pins]} {
        continue
    }
    set low [tcl::mathfunc::min {*}$span]
    set high [tcl::mathfunc::max {*}$span]
    set channel {}
    foreach pin [subtree_sinks [[$buffer findITerm A] getNet]] {
        set inst [$balance_block findInst [file dirname $pin]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= $low && [$box xMax] <= $high} {
            lappend channel $pin
        }
    }
    if {![llength $channel]} {
        continue
    }

    for {set round 0} {$round < 4} {incr round} {
        set flops [lmap pin $channel {get_property [get_pins $pin] arrival_max_rise}]
        set clocks [lmap pin $macro_pins {get_property [get_pins $pin] arrival_max_rise}]
        set lead [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - [tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
        set excess [expr {$lead - $macro_lead}]
        set cell ""
        foreach candidate $delay_cells {
            if {[dict get $cell_delay [$candidate getName]] <= $excess + $balance_step / 2} {
                set cell $candidate
                break
            }
        }
        puts [format "clock balance: %s leads %d channel registers by %.3f ns" [$buffer getName] [llength $channel] $lead]
        if {$cell eq "" || $excess < $balance_step} {
            break
        }
        set input [$buffer findITerm A]
        set rib_net [$input getNet]
        set name [$buffer getName]_delay$round
        set delay [odb::dbInst_create $balance_block $cell $name]
        set location [$buffer getLocation]
        $delay setLocation [lindex $location 0] [lindex $location 1]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $balance_block ${name}_net]
        $net setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $rib_net
        [$delay findITerm X] connect $net
        $input connect $net
        incr macro_cells
        estimate_parasitics -placement
    }
}
puts "clock balance: $macro_cells delay cells ahead of macro buffers"
