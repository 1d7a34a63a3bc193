# Run in the flow environment by make trunk-check, with TRUNK_DB naming a routed database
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
set database [setting TRUNK_DB]
set ports [setting TRUNK_PORTS "clk reg_clk"]
set rule_name [setting TRUNK_RULE clock_trunk]
set trunk_layers [setting TRUNK_LAYERS "Metal4 Metal5"]
# A pin-access stub is a via stack with a jog of a few track pitches on Metal2 or Metal3 to reach a free
# trunk track, so 10 um for each pin of the net covers it while any real run off the trunk layers shows.
set stub_per_pin [setting TRUNK_STUB_PER_PIN 10]
set listed [setting TRUNK_LISTED 12]
set from_guides [setting TRUNK_FROM_GUIDES 0]
if {![file exists $database]} {
    stop "$database does not exist"
}

# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    if {$from_guides && [llength [$net getGuides]]} {
        incr guided
    }
}
if {$from_guides && !$guided} {
    fail "$database carries no global route guides"
}
if {!$from_guides && !$routed} {
    fail "$database carries no routed wires"
}

# Minimum widths, and the rule's own widths and spacings on the trunk layers
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
    fail "the database holds no $rule_name rule"
}
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        stop "no layer $name"
    }
    set min_width($name) [expr {[$layer getMinWidth] ? [$layer getMinWidth] : [$layer getWidth]}]
    if {$rule eq "NULL"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        fail "$rule_name has no $name entry"
        continue
    }
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    puts [format "%s on %s: width %.3f um (minimum %.3f), spacing %.3f um (minimum %.3f)" $rule_name $name \
        [expr {$width / $dbu}] [expr {$min_width($name) / $dbu}] [expr {$spacing / $dbu}] [expr {[$layer getSpacing] / $dbu}]]
    if {$width < 2 * $min_width($name)} {
        fail [format "%s sets %s width %.3f um, under twice the minimum" $rule_name $name [expr {$width / $dbu}]]
    }
    if {$spacing < 2 * [$layer getSpacing]} {
        fail [format "%s sets %s spacing %.3f um, under twice the minimum" $rule_name $name [expr {$spacing / $dbu}]]
    }
}

# TRUNK NETS
# From each port through buffers, inverters and clock gates. A net is a trunk net when a repeater with a
# connected output lies below it, so the net into a gate with a buffered subtree and that gate's output are
# trunk nets. A net with only register, gate and macro clock pins and dummy loads below it is a leaf.
set repeater_cache {}
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::repeater_cache $master]} {
        set timing_inst [sta::find_instance [$inst getName]]
        set cell [expr {$timing_inst eq "NULL" ? "NULL" : [$timing_inst liberty_cell]}]
        dict set ::repeater_cache $master [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
    return [dict get $::repeater_cache $master]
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

proc mark_trunk {port net} {
    set below 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set repeater [is_repeater $inst]
        if {!$repeater && ![is_gate_clock $iterm]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {$repeater} {
                set below 1
            }
            if {[mark_trunk $port [$output getNet]]} {
                set below 1
            }
        }
    }
    if {$below} {
        lappend ::trunks [list $port $net]
    }
    return $below
}

set trunks {}
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $port or its net is missing"
        continue
    }
    if {![mark_trunk $port [$bterm getNet]]} {
        fail "no trunk net from $port"
    }
}

# GUIDES OF EACH TRUNK NET
# After global routing the guide cells of a net's own pins hold the via stacks down to the cell pins. Guides
# off Metal4/Metal5 elsewhere get the same allowance as routed wire off those layers.
proc overlaps {box boxes} {
    foreach other $boxes {
        if {[$other xMax] >= [$box xMin] && [$other xMin] <= [$box xMax] && [$other yMax] >= [$box yMin] && [$other yMin] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}
if {$from_guides} {
    set rows {}
    foreach entry $trunks {
        lassign $entry port net
        set name [$net getName]
        set net_rule [$net getNonDefaultRule]
        set rule_label [expr {$net_rule eq "NULL" ? "default" : [$net_rule getName]}]
        if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name} {
            fail "$name ($port) carries rule $rule_label, not $rule_name"
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            fail "$name ($port) has no guides"
            continue
        }
        set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend pins [$bpin getBBox]
            }
        }
        set on_trunk 0.0
        set off_trunk 0.0
        foreach guide $guides {
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy]) / $dbu}]
            if {[[$guide getLayer] getName] in $trunk_layers} {
                set on_trunk [expr {$on_trunk + $length}]
            } elseif {![overlaps $box $pins]} {
                set off_trunk [expr {$off_trunk + $length}]
            }
        }
        set allowance [expr {$stub_per_pin * [llength $pins]}]
        if {$off_trunk > $allowance} {
            fail [format "%s (%s) has %.1f um of guides off %s away from its pins, over %.0f um for %d pins" \
                $name $port $off_trunk [join $trunk_layers /] $allowance [llength $pins]]
        }
        lappend rows [list $name [llength $pins] $rule_label $on_trunk $off_trunk]
    }
    puts ""
    puts [format "%d trunk nets from %s, %.0f um of guides on %s, %.0f um on other layers away from the pins" [llength $trunks] $ports \
        [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 3}]] [join $trunk_layers /] [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 4}]]]
    puts ""
    if {[llength $failures]} {
        puts "trunk_check: [llength $failures] failures"
        exit 1
    }
    puts "trunk_check: passed"
    exit 0
}

# WIRES OF EACH TRUNK NET
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set rows {}
foreach entry $trunks {
    lassign $entry port net
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set net_rule [$net getNonDefaultRule]
    set rule_label [expr {$net_rule eq "NULL" ? "default" : [$net_rule getName]}]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name} {
        fail "$name ($port) carries rule $rule_label, not $rule_name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {$routed} {
            fail "$name ($port) is not routed"
        }
        lappend rows [list $name $pins $rule_label 0 0 "" 1e9]
        continue
    }
    set on_trunk 0.0
    set off_trunk 0.0
    set narrowest ""
    set narrow_layer ""
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set length [expr {(max([$shape getDX], [$shape getDY]) - $width) / $dbu}]
            if {$layer in $trunk_layers} {
                set on_trunk [expr {$on_trunk + $length}]
                set ratio [expr {double($width) / $min_width($layer)}]
                if {$narrowest eq "" || $ratio < $narrowest} {
                    set narrowest $ratio
                    set narrow_layer $layer
                }
            } else {
                set off_trunk [expr {$off_trunk + $length}]
            }
        }
    }
    if {$on_trunk == 0 && $off_trunk == 0} {
        fail "$name ($port) has a wire without segments"
    }
    set allowance [expr {$stub_per_pin * $pins}]
    if {$off_trunk > $allowance} {
        fail [format "%s (%s) runs %.1f um off %s, over %.0f um for %d pins" $name $port $off_trunk [join $trunk_layers /] $allowance $pins]
    }
    if {$narrowest ne "" && $narrowest < 2.0} {
        fail [format "%s (%s) has %s wire at %.2f times the minimum width" $name $port $narrow_layer $narrowest]
    }
    lappend rows [list $name $pins $rule_label $on_trunk $off_trunk $narrowest [expr {$off_trunk / $allowance}]]
}

# REPORT
set total_on 0.0
set total_off 0.0
foreach row $rows {
    set total_on [expr {$total_on + [lindex $row 3]}]
    set total_off [expr {$total_off + [lindex $row 4]}]
}
puts ""
puts [format "%d trunk nets from %s, %.0f um on %s, %.0f um on other layers" [llength $trunks] $ports $total_on [join $trunk_layers /] $total_off]
puts [format "  %-36s %5s %-12s %10s %10s %7s" net pins rule on_trunk off_trunk width]
foreach row [lrange [lsort -real -decreasing -index 6 [lsort -index 0 $rows]] 0 [expr {$listed - 1}]] {
    lassign $row name pins rule_label on_trunk off_trunk narrowest
    puts [format "  %-36s %5d %-12s %10.1f %10.1f %7s" $name $pins $rule_label $on_trunk $off_trunk \
        [expr {$narrowest eq "" ? "-" : [format %.2fx $narrowest]}]]
}

# VERDICT
puts ""
if {[llength $failures]} {
    puts "trunk_check: [llength $failures] failures"
    exit 1
}
puts "trunk_check: passed"
exit 0
