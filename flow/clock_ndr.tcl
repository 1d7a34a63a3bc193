# Trunk nets, from the clock root to the last buffer level, are routed on Metal4 and Metal5 at twice the
# minimum width and spacing. A net is a trunk net when a buffer, inverter or delay cell with a connected output
# lies below it, also through clock gates, so the net into a gate with a buffered subtree and that gate's
# output are trunk nets. Nets with only register, gate or macro clock pins below them are leaves and stay free.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

global repeaters trunk_below
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set repeaters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc is_repeater {inst} {
    global repeaters
    foreach pattern $repeaters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A gate takes the clock on a pin that is a clock pin but no register clock
proc is_gate_clock {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
        return 0
    }
    set port [$pin liberty_port]
    return [expr {[get_property $port is_clock] && ![get_property $port is_register_clock]}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Marks every net of the subtree and returns whether a driving repeater lies below the net
set trunk_below {}
proc mark_trunk {net} {
    global trunk_below
    set below 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set repeater [is_repeater $inst]
        if {!$repeater && ![is_gate_clock $iterm]} {
            continue
        }
        set outputs [output_nets $inst]
        if {$repeater && [llength $outputs]} {
            set below 1
        }
        foreach output $outputs {
            if {[mark_trunk $output]} {
                set below 1
            }
        }
    }
    dict set trunk_below $net $below
    return $below
}

foreach port {clk reg_clk} {
    mark_trunk [[$block findBTerm $port] getNet]
}
set trunks 0
dict for {net below} $trunk_below {
    if {$below} {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
puts "clock: $trunks trunk nets on clock_trunk"
