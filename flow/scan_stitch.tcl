# Hooks run inside a procedure, so what the procedures below share is global
set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block

# FLOPS BY CLOCK
set ::scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -cells -rise_clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $::scan_masters} {
            lappend found $inst
        }
    }
    return $found
}
set domains [dict create clk [scan_flops clk] reg_clk [scan_flops reg_clk]]

set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::scan_masters} {
        incr total
    }
}
set sorted [expr {[llength [dict get $domains clk]] + [llength [dict get $domains reg_clk]]}]
if {$sorted != $total} {
    utl::error FLW 40 "$total scan flops, but $sorted are clocked on a rising edge of clk or reg_clk"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from a tie cell or from the other clock starts a synchronizer. None may end a chain.
proc first_stage {inst other_domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]] || $driver in $other_domain} {
            return 1
        }
    }
    return 0
}

# CHAIN ORDER
# clk flops are cut into eight strips by x, each walked in a serpentine of 40 um bands from the north.
# reg_clk flops form the ninth chain.
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc serpentine {insts} {
    set band 40.0
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {int(-$y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    # lsort is stable, so the band order keeps the order along each band
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set by_x {}
foreach inst [dict get $domains clk] {
    lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lmap entry [lsort -real -index 0 $by_x] {lindex $entry 1}]
set chains {}
set clk_chains 8
set count [llength $by_x]
for {set i 0} {$i < $clk_chains} {incr i} {
    set first [expr {$i * $count / $clk_chains}]
    set last [expr {($i + 1) * $count / $clk_chains - 1}]
    lappend chains [list clk [serpentine [lrange $by_x $first $last]]]
}
lappend chains [list reg_clk [serpentine [dict get $domains reg_clk]]]

# PORT BUFFERS
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 41 "port $name not found"
    }
    return [$bterm getNet]
}
proc add_buffer {name input output port} {
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output

    # Beside the pin, just inside the core; legalization moves it onto a row
    set pin [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 5 * $::dbu)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 5 * $::dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set other [dict get $domains [expr {$clock eq "clk" ? "reg_clk" : "clk"}]]
    if {![llength $flops]} {
        utl::error FLW 42 "chain $index on $clock is empty"
    }

    # Move a synchronizer first stage away from the end of the chain
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [first_stage [lindex $flops $end] $other]} {
        incr end -1
    }
    if {$end < [llength $flops] - 1} {
        set tail [lrange $flops $end+1 end]
        set flops [concat [lrange $flops 0 $end-1] $tail [list [lindex $flops $end]]]
    }
    if {[first_stage [lindex $flops end] $other]} {
        utl::error FLW 43 "chain $index ends on a synchronizer first stage"
    }

    # Scan input through a port buffer, the flow's own if it has placed one
    set name "scan_in\[$index\]"
    set input [port_net $name]
    set loads [$input getITerms]
    if {![llength $loads]} {
        set shifted [odb::dbNet_create $block "scan_chain_${index}_in"]
        add_buffer "scan_in_buffer_$index" $input $shifted $name
    } elseif {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set shifted [[[[lindex $loads 0] getInst] findITerm X] getNet]
        if {[llength [$shifted getITerms]] != 1} {
            utl::error FLW 44 "$name already reaches [expr {[llength [$shifted getITerms]] - 1}] pins"
        }
    } else {
        utl::error FLW 44 "$name already drives [llength $loads] pins"
    }
    set previous_net $shifted

    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
    }

    # Scan output replaces the tie that held the port low, behind the port buffer if there is one
    set last_q [[[lindex $flops end] findITerm Q] getNet]
    set port [port_net "scan_out\[$index\]"]
    set net $port
    set driver [driver_of $net]
    set buffer_input NULL
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set net [$buffer_input getNet]
        set driver [driver_of $net]
    }
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 45 "scan_out\[$index\] is not driven by a tie cell"
    }
    set tie [$driver getInst]
    $driver disconnect
    if {[llength [$net getITerms]] == 0} {
        odb::dbInst_destroy $tie
    }
    if {$buffer_input ne "NULL"} {
        $buffer_input disconnect
        $buffer_input connect $last_q
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    } else {
        add_buffer "scan_out_buffer_$index" $last_q $port "scan_out\[$index\]"
    }

    puts $report [format "chain %d clock %s flops %d first %s last %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
close $report
