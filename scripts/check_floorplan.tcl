# Run in the flow environment by make flow-check, with CHECK_DB naming the database
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok: $message"
}
proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: setting $name is missing"
        exit 2
    }
    return $::env($name)
}

# LOAD
set database [require_env CHECK_DB]
if {![file exists $database]} {
    puts "ERROR: $database does not exist"
    exit 2
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    # Taken from the project's root when relative, as make's command line names it
    set sdc [file join [file dirname [require_env FLOW_DIR]] $::env(CHECK_SDC)]
} else {
    set sdc [file join [file dirname $database] 2_floorplan.sdc]
}
read_sdc $sdc

# Global placement leaves cells over the macro edges, flops up to 56 um deep into the 191 um macros on R9's
# placement, far too deep for a tolerance on cell centres. With CHECK_LEGALIZE=1 the cells are legalized
# here as the flow's detailed placement does (no padding), and the database file is not written.
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE) eq "1"} {
    if {[catch {detailed_placement} message]} {
        fail "the legalizer cannot place the global placement: $message"
    } else {
        pass "global placement legalized in this session"
    }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    return [expr {$value / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

# SETTINGS
set target [require_env FLOORPLAN_UTILIZATION]
set channel [require_env MACRO_CHANNEL]
set halo [require_env MACRO_HALO]
if {[require_env MAX_ROUTING_LAYER] ne "TopMetal1"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not TopMetal1"
}
if {$target < 50 || $target > 54} {
    fail "FLOORPLAN_UTILIZATION $target is not 52 +- 2"
}
if {$channel < 110 || $channel > 120} {
    fail "MACRO_CHANNEL $channel is outside 110 to 120 um"
}
if {[require_env CTS_CLUSTER_SIZE] > 8} {
    fail "CTS_CLUSTER_SIZE $::env(CTS_CLUSTER_SIZE) exceeds the fanout limit of 8"
}
if {[require_env GPL_TIMING_DRIVEN] != 0} {
    fail "GPL_TIMING_DRIVEN must be 0 with scan on this kit"
}

# OUTLINE AND UTILIZATION
set ratio [expr {$die_ux / $die_uy}]
if {abs($ratio - 2.5) > 0.002} {
    fail [format "die %.2f x %.2f um is not 5:2 (%.4f)" $die_ux $die_uy $ratio]
} else {
    pass [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_ux $die_uy [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
set report_file [file join [require_env REPORTS_DIR] floorplan_size.rpt]
if {![file exists $report_file]} {
    puts "ERROR: $report_file is missing"
    exit 2
}
set sizing [dict create]
set channel_in [open $report_file]
foreach line [split [read $channel_in] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 2} {
        puts "ERROR: cannot read '$line' in $report_file"
        exit 2
    }
    dict set sizing {*}$line
}
close $channel_in
set start [dict get $sizing start_utilization_pct]
if {abs($start - $target) > 1.0} {
    fail "outline sized for $start% against $target%"
} else {
    pass "outline sized for $start% from the synthesized cells and macros"
}
# The outline is sized from the synthesized cells. The scan swap then adds about 4.6 points (run 1) and
# fanout and setup repair at placement add buffers, so the placed figure may lie up to 10 points above.
# A routed database also holds the tree and hold buffers, so its figure is only reported.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    pass [format "utilization %.1f%% of the routed database (cells %.0f um2, macros %.0f um2), held at placement only" \
        $utilization $cell_area $macro_area]
} elseif {$utilization < $target - 3 || $utilization > $target + 10} {
    fail [format "utilization %.1f%% is outside %d-3 to %d+10" $utilization $target $target]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# MACROS
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, not 8"
}
set rows {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![regexp {(?:_k|g_channel\\?\[)(\d)} $name -> k] || ![regexp {_g(\d)} $name -> g]} {
        fail "cannot read group and bank index from $name"
        continue
    }

    # Side and flush edges
    set side [expr {$k < 2 ? "west" : "east"}]
    if {$side eq "west" && abs($lx - $core_lx) > 0.5} {
        fail "$name (k$k) is not flush with the west core edge ($lx)"
    }
    if {$side eq "east" && abs($ux - $core_ux) > 0.5} {
        fail "$name (k$k) is not flush with the east core edge ($ux)"
    }

    # Pin edge from the placed signal pins
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set pin_y [expr {$pin_y + [um [$pin yMin]]}]
        incr pins
    }
    set facing [expr {$pin_y / $pins < ($ly + $uy) / 2 ? "south" : "north"}]
    dict set rows $side [format %09.2f $ly] [list $name $g $k [$inst getOrient] $facing $ly $uy]
}

# Stacks from south to north: MX facing north, R0 facing south, each pair around one channel
foreach side {west east} {
    if {![dict exists $rows $side] || [dict size [dict get $rows $side]] != 4} {
        fail "the $side stack does not hold four macros"
        continue
    }
    set stack [lmap key [lsort [dict keys [dict get $rows $side]]] {dict get $rows $side $key}]
    set expected_k [expr {$side eq "west" ? {0 0 1 1} : {2 2 3 3}}]
    set row 0
    foreach entry $stack expected_orient {MX R0 MX R0} expected_facing {north south north south} expected_k $expected_k {
        lassign $entry name g k orient facing ly uy
        if {$orient ne $expected_orient || $facing ne $expected_facing} {
            fail "$side row $row: $name is $orient with pins to the $facing, expected $expected_orient to the $expected_facing"
        }
        if {$k != $expected_k} {
            fail "$side row $row: $name holds k$k, expected k$expected_k"
        }
        incr row
    }
    if {abs([lindex $stack 0 5] - $core_ly) > 0.5} {
        fail "the $side stack does not start at the south core edge"
    }
    foreach {lower upper} {0 1 2 3} {
        set gap [expr {[lindex $stack $upper 5] - [lindex $stack $lower 6]}]
        if {$gap < 110 || $gap > 120} {
            fail [format "$side channel between rows $lower and $upper is %.2f um" $gap]
        } else {
            pass [format "$side channel rows $lower-$upper %.2f um, both groups of k%d face it" $gap [lindex $stack $lower 2]]
        }
    }
    set middle [expr {[lindex $stack 2 5] - [lindex $stack 1 6]}]
    if {$middle < 0 || $middle > 4 * $halo} {
        fail [format "$side middle pair is %.2f um apart" $middle]
    }
}

# Keep-outs: no row within the halo of a macro, and no placed cell centre on a macro.
# The halo itself holds no row, so the legalizer keeps cells out of it.
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo * $dbu}]
    set ly [expr {[$box yMin] - $halo * $dbu}]
    set ux [expr {[$box xMax] + $halo * $dbu}]
    set uy [expr {[$box yMax] + $halo * $dbu}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy - 1 && [$row_box yMax] > $ly + 1} {
            fail "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
}
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {$x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
            incr inside
            break
        }
    }
}
if {$inside} {
    fail "$inside placed cells sit on a macro"
} else {
    pass "no row inside a $halo um macro keep-out, no cell on a macro"
}

# PINS
set stack_top 0
foreach inst $macros {
    set stack_top [expr {max($stack_top, [um [[$inst getBBox] yMax]])}]
}
set columns 32
set widths {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(col_\w+)\[} [$bterm getName] -> base]} {
        dict incr widths $base
    }
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pin shapes"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
    } else {
        set edge east
    }
    switch -glob $name {
        col_* {set expected north}
        link_* - clk - rst_n {set expected south}
        reg_* {set expected west}
        scan_* {set expected east}
        default {set expected none}
    }
    if {$edge ne $expected} {
        fail "$name is on the $edge edge, expected $expected"
        incr misplaced
        continue
    }
    if {$layer eq "TopMetal2"} {
        fail "$name is on TopMetal2"
    }
    if {$edge in {west east} && $y < $stack_top} {
        fail "$name at y $y is beside the macro stack (top $stack_top)"
        incr misplaced
    }
    if {[regexp {^(col_\w+)\[(\d+)\]$} $name -> base index]} {
        set column [expr {$index / ([dict get $widths $base] / $columns)}]
        set slice [expr {$die_ux / $columns}]
        if {$x < $column * $slice || $x > ($column + 1) * $slice} {
            fail "$name at x $x is outside column $column"
            incr misplaced
        }
    }
    if {$name eq "clk"} {
        if {$layer ne "Metal4" || abs($x - $die_ux / 2) > 5} {
            fail "clk is on $layer at x $x, expected Metal4 at the centre"
        }
    }
}
if {!$misplaced} {
    pass "every port on its edge, columns in order, reg_ and scan_ above the stacks, clk at the south centre"
}

# SCAN CHAINS
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set domain {}
foreach clock {clk reg_clk} {
    foreach cell [all_registers -cells -rise_clock [get_clocks $clock]] {
        dict set domain [sta::sta_to_db_inst $cell] $clock
    }
}
set plain 0
set scan_total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        incr scan_total
    } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops have no scan"
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
# Walk back through repeaters, hold delay cells of a routed database among them, to the flop or port that
# feeds the net
proc source_of {net} {
    while {1} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none {}]
        }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list inst $inst]
    }
}
set seen 0
set lengths {}
for {set index 0} {$index < 9} {incr index} {
    set clock [expr {$index < 8 ? "clk" : "reg_clk"}]
    set bterm [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL"} {
        fail "scan_out\[$index\] is missing"
        continue
    }
    lassign [source_of [$bterm getNet]] kind item
    set length 0
    set last $item
    set broken 0
    while {$kind eq "inst"} {
        if {[[$item getMaster] getName] ni $scan_masters} {
            fail "chain $index reaches [$item getName], a [[$item getMaster] getName]"
            set broken 1
            break
        }
        if {![dict exists $domain $item] || [dict get $domain $item] ne $clock} {
            fail "chain $index on $clock passes [$item getName] on another clock"
            set broken 1
            break
        }
        incr length
        if {$length > $scan_total} {
            fail "chain $index loops"
            set broken 1
            break
        }
        lassign [source_of [[$item findITerm SCD] getNet]] kind item
    }
    if {$broken} continue
    if {$kind ne "port" || $item ne "scan_in\[$index\]"} {
        fail "chain $index starts at $kind $item, not scan_in\[$index\]"
        continue
    }

    # The last flop must not be a synchronizer first stage (D from a tie cell or from the other clock)
    set data [driver_of [[$last findITerm D] getNet]]
    if {$data ne "NULL"} {
        set feeder [$data getInst]
        if {[string match sg13g2_tie* [[$feeder getMaster] getName]] ||
            ([dict exists $domain $feeder] && [dict get $domain $feeder] ne $clock)} {
            fail "chain $index ends on [$last getName], a synchronizer first stage"
        }
    }
    lappend lengths $length
    incr seen $length
    pass "chain $index on $clock: $length flops"
}
if {$seen != $scan_total} {
    fail "the chains hold $seen of $scan_total scan flops"
}
if {[llength $lengths] == 9} {
    set clk_lengths [lrange $lengths 0 7]
    set mean [expr {[tcl::mathop::+ {*}$clk_lengths] / 8.0}]
    foreach length $clk_lengths {
        if {abs($length - $mean) > 0.02 * $mean + 1} {
            fail "clk chain lengths [join $clk_lengths {, }] differ by more than 2%"
            break
        }
    }
}

# LAYERS
# The signal wires of a routed database are read segment by segment
set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set on_top 0
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_layer} {
                incr on_top
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {[$decoder getLayer] eq $top_layer} {
            incr on_top
            break
        }
    }
}
if {$routed_nets} {
    pass "$routed_nets routed nets read"
}
if {$on_top} {
    fail "$on_top shapes on TopMetal2"
} else {
    pass "nothing on TopMetal2, routing up to $::env(MAX_ROUTING_LAYER)"
}

# VERDICT
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
