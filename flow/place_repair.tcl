# SETUP REPAIR AT PLACEMENT
# Setup is repaired here, ahead of legalization, so that long paths show up at placement rather than after
# the tree. The effort is bounded, because thousands of failing endpoints take over an hour a pass.
# buffer_fanout.tcl lifted the functional mode's hold on scan_mode for repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# WEAK DRIVERS ON LONG WIRES
# A gate of the smallest size that drives a long net gets the next size up, because global routing and
# extraction add most delay on exactly those nets and repair after routing is limited here.
set long_net_microns 150.0
set upsized 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [llength $xs] < 2} {
        continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns $span] < $long_net_microns} {
        continue
    }
    set master [$driver getMaster]
    set name [$master getName]
    if {![string match *_1 $name] || [$master isSequential] || [$driver isDoNotTouch]} {
        continue
    }
    set stronger [[ord::get_db] findMaster [string range $name 0 end-1]2]
    if {$stronger eq "NULL"} {
        continue
    }
    replace_cell [$driver getName] [$stronger getName]
    incr upsized
}
puts "place_repair: $upsized drivers of nets over $long_net_microns um upsized"
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

# SETUP REPAIR
# Run 20's repair stopped at its move limit after 89 s on the worst endpoint, so it gets more passes and a
# margin of 0.1 ns towards the global route's longer wires
repair_timing -setup -setup_margin 0.1 -max_passes 10 -max_iterations 10000 -verbose
report_worst_slack -max -digits 3
report_tns -max -digits 3
