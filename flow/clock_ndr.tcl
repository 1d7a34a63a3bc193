# Trunk nets, from the clock root to the last buffer level, are routed on Metal4 and Metal5 at twice the
# minimum width and spacing. Nets that drive only register, gate or macro clock pins are leaves and stay free.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

global repeaters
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

set trunks 0
foreach port {clk reg_clk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[llength $next]} {
            $net setNonDefaultRule $rule
            incr trunks
            lappend pending {*}$next
        }
    }
}
puts "clock: $trunks trunk nets on clock_trunk"
