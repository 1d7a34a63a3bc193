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

# INPUT PORT DIODES
# An input pin has no diffusion until the chip joins it from above, and hold repair can put the first
# gate far from the pin (release 1.0: col_code[302] and col_code[34] ran about 100 um to a hold cell, at
# antenna ratios of 203.5 and 200.8 in the stricter deck). Every input port net that drives a gate
# therefore gets a diode beside its pin here, ahead of legalization and global routing. The clock ports
# are left out, because the tree's own scripts read their port nets.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr gates
        }
    }
    if {!$gates} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - $diode_width) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - $diode_height) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $diode_width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $diode_height)}]
    set name [string map {[ _ ] _} "diode_[$bterm getName]"]
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
global_connect
puts "place_repair: $diodes input port diodes"
