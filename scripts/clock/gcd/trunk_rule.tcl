# The flow's trunk rule on every net from the clock port that drives a buffer or inverter
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set_routing_layers -clock Metal4-Metal5

set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set pending [list [[$block findBTerm clk] getNet]]
set trunks 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set next {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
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
puts "clock: $trunks trunk nets on clock_trunk"
