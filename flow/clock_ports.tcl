# PORT REGISTERS
# The port budgets count from the mean register arrival, so the clk registers on port paths are brought to
# within port_margin of it. A gate whose port registers are late moves one level up its tap, and a leaf net
# whose port registers are early gets a delay buffer on its loads. The tree builder ignores pin latencies, so
# the delays are cells, placed here after the tree and ahead of timing repair.
global port_block port_repeaters port_margin port_pins
set port_block [ord::get_db_block]
set port_repeaters {sg13g2_buf_* sg13g2_dlygate*}
set port_margin 0.1
set port_fanout 8

proc port_driven {inst} {
    global port_repeaters
    foreach pattern $port_repeaters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return "NULL"
}

proc port_is_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# The tree builder's dummy loads are inverters or buffers with their output open
proc port_is_dummy {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    return [expr {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] eq "NULL"}]
}

proc port_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![port_is_dummy [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc port_arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc port_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [port_mean $arrivals]
}

# Registers of clk that an input port reaches through logic, or that reach an output port. The scan ports
# are held by case analysis in the functional mode, and the reg_ ports belong to reg_clk.
set port_inputs [get_ports {col_valid[*] col_hits[*] col_tag[*] col_code[*] link_ready}]
set port_outputs [get_ports {col_ready[*] col_grant_valid[*] col_grant_row[*] link_data[*] link_valid link_last}]
set clk_registers {}
foreach cell [all_registers -cells -clock [get_clocks clk]] {
    dict set clk_registers [get_full_name $cell] [sta::sta_to_db_inst $cell]
}
set port_registers {}
estimate_parasitics -placement
foreach path [find_timing_paths -path_delay max -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[dict exists $clk_registers $name]} {
        dict set port_registers $name [dict get $clk_registers $name]
    }
}
foreach path [find_timing_paths -path_delay max -to $port_outputs -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $clk_registers $name]} {
        dict set port_registers $name [dict get $clk_registers $name]
    }
}
set port_pins {}
foreach inst [dict values $port_registers] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        lappend port_pins $clock_pin
    }
}
if {![llength $port_pins]} {
    utl::error FLW 40 "no clk registers found on port paths"
}

proc port_spread {label} {
    set mean [register_mean]
    set offsets [lsort -real [lmap pin $::port_pins {expr {[port_arrival $pin] - $mean}}]]
    set outside 0
    foreach offset $offsets {
        if {abs($offset) > $::port_margin} {
            incr outside
        }
    }
    puts [format "clock ports: %s, %d port registers %+.3f to %+.3f ns about the mean of %.3f ns, %d outside %.2f ns" \
        $label [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean $outside $::port_margin]
    return $mean
}

# Port registers grouped by the gate that clocks them, and by the leaf net above them, through a gate
proc port_groups {} {
    set gates {}
    set leaves {}
    foreach pin $::port_pins {
        set driver [[[$pin getNet] getFirstOutput] getInst]
        set leaf [$pin getNet]
        if {[port_is_gate $driver]} {
            dict lappend gates $driver $pin
            set leaf [[$driver findITerm CLK] getNet]
        }
        if {[port_driven [[$leaf getFirstOutput] getInst]] ne "NULL"} {
            dict lappend leaves $leaf $pin
        }
    }
    return [list $gates $leaves]
}

proc port_worst {low high delay} {
    return [expr {max(abs($low + $delay), abs($high + $delay))}]
}

set mean [port_spread "after the balance"]

# LATE GATES
# A gate whose port registers are late on average moves its clock pin from its leaf net to the net that
# drives the leaf buffer, where that net keeps to the fanout limit and the move leaves them no more than
# port_margin early. A leaf buffer left with no loads is taken out with its dummy loads.
set raised 0
set blocked [dict create tap 0 fanout 0 early 0]
lassign [port_groups] gates leaves
dict for {gate pins} $gates {
    set late [expr {[port_mean [lmap pin $pins {port_arrival $pin}]] - $mean}]
    if {$late <= $port_margin} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set leaf [$clock_pin getNet]
    set buffer [[$leaf getFirstOutput] getInst]
    if {[port_driven $buffer] eq "NULL" || [string match clk_tap_* [$buffer getName]]} {
        dict incr blocked tap
        continue
    }
    set above [[$buffer findITerm A] getNet]
    set gain [expr {[port_arrival [$buffer findITerm X]] - [port_arrival [$buffer findITerm A]]}]
    if {[llength [$above getITerms]] > $port_fanout} {
        dict incr blocked fanout
        continue
    }
    if {$late - $gain < -$port_margin} {
        dict incr blocked early
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $above
    if {![llength [port_loads $leaf]]} {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf
    }
    incr raised
}
puts "clock ports: $raised gates with late port registers raised one level, left: [dict get $blocked tap] on a tap net,\
    [dict get $blocked fanout] below a full net, [dict get $blocked early] that would then be early"

# EARLY LEAVES
# A leaf net whose port registers are early passes every load to a delay buffer beside its driver. The leaf
# net then drives the buffer alone, so the global router and the trunk rule both take it for a trunk net,
# and the buffer becomes the leaf level. Each net takes the cell that centres its port registers' range on the mean best, and a buffer placed
# in an earlier round is swapped for another size where that centres it better. The cell delays start as
# estimates and are measured in each round. sg13g2_buf_1 is left out, because it reached 0.25 ns and a slow
# slew on eight flops.
set port_cells [dict create sg13g2_buf_4 0.12 sg13g2_buf_2 0.15]
set delayed 0
set swapped 0

for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set mean [port_spread "round $round"]
    lassign [port_groups] gates leaves
    set inserted {}
    set changed 0
    dict for {leaf pins} $leaves {
        set offsets [lmap pin $pins {expr {[port_arrival $pin] - $mean}}]
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set driver [[$leaf getFirstOutput] getInst]
        set current ""
        set base 0.0
        if {[string match clk_port_delay_* [$driver getName]]} {
            set current [[$driver getMaster] getName]
            set base [dict get $port_cells $current]
        } elseif {$low >= -$port_margin} {
            continue
        }
        set best $current
        set best_worst [port_worst $low $high 0.0]
        dict for {cell delay} $port_cells {
            set worst [port_worst $low $high [expr {$delay - $base}]]
            if {$worst < $best_worst - 0.01} {
                set best $cell
                set best_worst $worst
            }
        }
        if {$best eq $current} {
            continue
        }
        if {$current ne ""} {
            replace_cell [get_cells [$driver getName]] $best
            incr swapped
            incr changed
            continue
        }
        set loads [port_loads $leaf]
        set location [$driver getLocation]
        set name clk_port_delay_$delayed
        insert_buffer -buffer_cell $best -load_pins [lmap iterm $loads {get_pins [$iterm getName]}] \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name $name -net_name $name
        [[lindex $loads 0] getNet] setSigType CLOCK
        dict set inserted $leaf [list $best $pins [expr {($low + $high) / 2}]]
        incr delayed
        incr changed
    }
    if {!$changed} {
        break
    }

    # What each new cell gave, for the next round's choice
    estimate_parasitics -placement
    set mean [register_mean]
    set gains {}
    dict for {leaf entry} $inserted {
        lassign $entry cell pins before
        set offsets [lmap pin $pins {expr {[port_arrival $pin] - $mean}}]
        set after [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2}]
        dict lappend gains $cell [expr {$after - $before}]
    }
    dict for {cell values} $gains {
        dict set port_cells $cell [port_mean $values]
    }
    puts [format "clock ports: round %d, %d delay buffers placed, %d swapped, cell delays %s" \
        $round [dict size $inserted] $swapped $port_cells]
}
puts "clock ports: $delayed delay buffers on early leaf nets, $swapped swapped"

estimate_parasitics -placement
port_spread "after the port step"
set slews {}
foreach inst [$port_block getInsts] {
    if {[string match clk_port_delay_* [$inst getName]]} {
        foreach iterm [port_loads [[$inst findITerm X] getNet]] {
            lappend slews [get_property [get_pins [$iterm getName]] slew_max_rise]
        }
    }
}
if {[llength $slews]} {
    puts [format "clock ports: worst clock slew below the delay buffers %.3f ns at the slow corner" [tcl::mathfunc::max {*}$slews]]
}
