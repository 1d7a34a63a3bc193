# Run in the flow environment by make clock-check, with CLOCK_DB naming the database
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc stop {message} {
    puts "FAIL: $message"
    exit 2
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "setting $name is missing"
    }
    return $default
}

# SETTINGS
set database [setting CLOCK_DB]
set sdc [setting CLOCK_SDC [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : ""}]]
set scene_name [setting CLOCK_CORNER slow]
set clocks [setting CLOCK_NAMES "clk reg_clk"]
set limited_clock [setting CLOCK_LIMITED clk]
set max_insertion [setting CLOCK_MAX_INSERTION 2.7]
set max_skew [setting CLOCK_MAX_SKEW 0.6]
set min_lead [setting CLOCK_MIN_MACRO_LEAD 0.4]
set expected_macros [setting CLOCK_MACROS 8]
foreach file [list $database $sdc] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}

# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
if {[sta::find_scene $scene_name] eq "NULL"} {
    stop "no $scene_name corner among [lmap scene [sta::scenes] {$scene name}]"
}

# The derates are recorded as the constraints set them, so the report states what was in
set derates {}
rename ::set_timing_derate ::clock_check_set_timing_derate
proc ::set_timing_derate {args} {
    lappend ::derates [join $args]
    uplevel 1 [list ::clock_check_set_timing_derate {*}$args]
}

# Functional mode as signoff reads it, scan_en held by case analysis, clocks propagated
unset -nocomplain ::env(SCAN_ENABLES_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
}
if {![llength $derates]} {
    fail "$sdc sets no derates"
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        stop "$::env(CLOCK_SPEF) does not exist"
    }
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} else {
    # Clock wire as the routed trunk, as the flow balanced it
    source $::env(FLOW_DIR)/clock_wire.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wire as the trunk"
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# REGIONS FROM THE MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != $expected_macros} {
    stop "[llength $macros] macros, expected $expected_macros"
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set stack_top -1e9
set west_edge -1e9
set east_edge 1e9
set stacks {west {} east {}}
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / $dbu}]
    set ly [expr {[$box yMin] / $dbu}]
    set ux [expr {[$box xMax] / $dbu}]
    set uy [expr {[$box yMax] / $dbu}]
    set stack_top [expr {max($stack_top, $uy)}]
    if {($lx + $ux) / 2 < $middle} {
        set west_edge [expr {max($west_edge, $ux)}]
        dict lappend stacks west [list $inst $lx $ly $ux $uy]
    } else {
        set east_edge [expr {min($east_edge, $lx)}]
        dict lappend stacks east [list $inst $lx $ly $ux $uy]
    }
}
if {[llength $macros] && (![llength [dict get $stacks west]] || ![llength [dict get $stacks east]])} {
    stop "the macros do not form a west and an east stack"
}
proc region_of {inst} {
    if {![llength $::macros]} {
        return core
    }
    if {[[$inst getMaster] isBlock]} {
        return macros
    }
    lassign [centre $inst] x y
    if {$y > $::stack_top} {
        return north
    }
    if {$x < $::west_edge} {
        return west
    }
    if {$x > $::east_edge} {
        return east
    }
    return spine
}

# SINKS
# Rising or falling edge that clocks the register, from its clock-to-output arc
proc active_edge {pin} {
    set active rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Latest arrival of the clock at the pin in the chosen corner, from the source edge that reaches it
proc late_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator [active_edge $pin] max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name mark]} continue
        if {$scene ne $::scene_name || $name ne $clock} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc clock_propagates {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL" && [llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# Walk from the clock port through buffers, inverters and gates. Each sink is {kind instance pin arrival region}.
set sinks {}
set reached {}
set unclocked 0
foreach clock $clocks {
    if {[catch {get_clocks $clock} found] || ![llength $found]} {
        stop "clock $clock is not defined by $sdc"
    }
    if {![[sta::find_clock $clock] is_propagated]} {
        stop "$clock is not propagated"
    }
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "port [get_full_name $port] of $clock has no net"
    }
    set pending [list [$bterm getNet]]
    set dummies 0
    set diodes 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL"} {
                stop "no timing pin for [$iterm getName]"
            }
            set cell [[sta::Pin_instance $pin] liberty_cell]
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                set outputs [lmap output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {$output getNet} else continue
                }]
                if {![llength $outputs]} {
                    incr dummies
                }
                lappend pending {*}$outputs
                continue
            } elseif {[clock_propagates $inst]} {
                set kind gate
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[get_property $pin is_register_clock]} {
                set kind register
            } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                # Diodes from antenna repair load the net but take no clock
                incr diodes
                continue
            } else {
                fail "$clock reaches [$iterm getName], which is no clock pin"
                continue
            }
            dict set reached [get_full_name $pin] 1
            set arrival [late_arrival $pin $clock]
            if {$arrival eq ""} {
                fail "$kind pin [$iterm getName] has no $clock arrival in $scene_name"
                incr unclocked
                continue
            }
            dict lappend sinks $clock [list $kind $inst [$iterm getName] $arrival [region_of $inst]]
        }
    }
    if {![dict exists $sinks $clock]} {
        stop "$clock reaches no sink"
    }
    set dummy_loads($clock) $dummies
    set diode_loads($clock) $diodes
}

# Registers that no checked clock reaches
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $reached $name]} {
        fail "register clock pin $name is reached by none of $clocks"
        incr unclocked
    }
}

# INSERTION AND SKEW
proc summary {entries} {
    set values [lmap entry $entries {lindex $entry 3}]
    set registers [lmap entry $entries {if {[lindex $entry 0] eq "register"} {lindex $entry 3} else continue}]
    set skew [expr {[llength $registers] ? [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers] : ""}]
    return [list [llength $values] [llength $registers] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $skew]
}
proc row {label fields} {
    lassign $fields count registers latest earliest mean skew
    set shown [expr {$skew eq "" ? "-" : "[format %.3f $skew]"}]
    puts [format "  %-8s %6d %6d %8.3f %8.3f %8.3f %8s" $label $count $registers $latest $earliest $mean $shown]
}

puts ""
puts "Clock insertion at $scene_name, late arrivals in ns, parasitics $parasitics"
if {[info exists ::grade_corner]} {
    puts "Derates of the $::grade_corner grade: [join $derates {; }]"
} else {
    puts "Derates: [join $derates {; }]"
}
foreach clock $clocks {
    set entries [dict get $sinks $clock]
    puts ""
    puts [format "  %-8s %6s %6s %8s %8s %8s %8s" $clock sinks regs max min mean skew]
    set by_region {}
    foreach entry $entries {
        dict lappend by_region [lindex $entry 4] $entry
    }
    foreach region {north spine west east macros core} {
        if {[dict exists $by_region $region]} {
            row $region [summary [dict get $by_region $region]]
        }
    }
    set gates [llength [lmap entry $entries {if {[lindex $entry 0] eq "gate"} {lindex $entry 2} else continue}]]
    set total [summary $entries]
    row all $total
    set latest [lindex [lsort -real -decreasing -index 3 $entries] 0]
    puts "  $gates gate pins, $dummy_loads($clock) dummy loads, $diode_loads($clock) antenna diodes, latest sink [lindex $latest 2]"

    if {$clock eq $limited_clock} {
        lassign $total count registers latest earliest mean skew
        if {$latest > $max_insertion} {
            fail [format "%s insertion %.3f ns exceeds %.3f ns" $clock $latest $max_insertion]
        }
        if {$skew ne "" && $skew > $max_skew} {
            fail [format "%s register skew %.3f ns exceeds %.3f ns" $clock $skew $max_skew]
        }
    }
}

# MACROS AGAINST THEIR CHANNELS
# Each macro faces the channel on its signal pin edge, bounded by the stack's next macro that way
if {[llength $macros]} {
    set macro_sinks {}
    foreach entry [dict get $sinks $limited_clock] {
        if {[lindex $entry 0] eq "macro"} {
            dict lappend macro_sinks [lindex $entry 1] [lindex $entry 3]
        }
    }
    puts ""
    puts [format "  %-50s %-5s %-5s %8s %6s %8s %7s" macro side faces clock flops channel lead]
    dict for {side stack} $stacks {
        foreach macro $stack {
            lassign $macro inst lx ly ux uy
            set name [$inst getName]
            set pin_y 0.0
            set pins 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set pin_y [expr {$pin_y + [[$iterm getBBox] yMin] / $dbu}]
                incr pins
            }
            set faces [expr {$pins && $pin_y / $pins > ($ly + $uy) / 2 ? "north" : "south"}]
            set bottom ""
            set top ""
            foreach other $stack {
                lassign $other - other_lx other_ly other_ux other_uy
                if {$faces eq "north" && $other_ly >= $uy - 0.01 && ($top eq "" || $other_ly < $top)} {
                    set bottom $uy
                    set top $other_ly
                }
                if {$faces eq "south" && $other_uy <= $ly + 0.01 && ($bottom eq "" || $other_uy > $bottom)} {
                    set bottom $other_uy
                    set top $ly
                }
            }
            if {$top eq ""} {
                fail "$name faces $faces and no macro bounds its channel"
                continue
            }
            set flops {}
            foreach entry [dict get $sinks $limited_clock] {
                if {[lindex $entry 0] ne "register"} continue
                lassign [centre [lindex $entry 1]] x y
                if {$x > $lx && $x < $ux && $y > $bottom && $y < $top} {
                    lappend flops [lindex $entry 3]
                }
            }
            if {![dict exists $macro_sinks $inst]} {
                fail "$name has no $limited_clock clock pin"
                continue
            }
            if {![llength $flops]} {
                fail "$name has no $limited_clock registers in its channel"
                continue
            }
            set arrival [tcl::mathfunc::max {*}[dict get $macro_sinks $inst]]
            set channel [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            set lead [expr {$channel - $arrival}]
            puts [format "  %-50s %-5s %-5s %8.3f %6d %8.3f %7.3f" $name $side $faces $arrival [llength $flops] $channel $lead]
            if {$lead < $min_lead} {
                fail [format "%s clock is %.3f ns ahead of its channel flops, less than %.3f ns" $name $lead $min_lead]
            }
        }
    }
}

# VERDICT
puts ""
if {[llength $failures]} {
    puts "clock_check: [llength $failures] failures"
    exit 1
}
puts "clock_check: passed"
exit 0
