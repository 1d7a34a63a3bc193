# Run in the flow environment by make clock-power, with CLOCK_POWER_DB naming a database after the tree stage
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
set database [setting CLOCK_POWER_DB]
set sdc [setting POWER_SDC [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : ""}]]
set power_scene_name [setting POWER_CORNER typ]
set slew_scene_names [setting POWER_SLEW_CORNERS "typ slow"]
set clocks [setting POWER_CLOCKS "clk reg_clk"]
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
foreach name [lsort -unique [list $power_scene_name {*}$slew_scene_names]] {
    set scene [sta::find_scene $name]
    if {$scene eq "NULL"} {
        stop "no $name corner among [sta::scenes]"
    }
    set scenes($name) $scene
}
unset -nocomplain ::env(SCAN_ENABLES_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
}

# Clock wire as the routed trunk in every corner, as the flow estimates it in its first corner
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach name [array names scenes] {
    set scene $scenes($name)
    set_wire_rc -clock -corner $name \
        -h_resistance [expr {[est::layer_resistance $metal5 $scene] / 2 * 1e-9}] \
        -h_capacitance [expr {[est::layer_capacitance $metal5 $scene] * 1e6}] \
        -v_resistance [expr {[est::layer_resistance $metal4 $scene] / 2 * 1e-9}] \
        -v_capacitance [expr {[est::layer_capacitance $metal4 $scene] * 1e6}]
}
estimate_parasitics -placement

# Only the clocks toggle, once up and once down in every period, so every clock pin counts in full and
# data activity adds nothing to the flops
set_power_activity -global -activity 0
set_power_activity -input -activity 0

set block [ord::get_db_block]
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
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
proc worst_slew {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
        set value [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 4]]
        if {![string is double -strict $value]} {
            stop "no slew at [get_full_name $pin] in [$scene name]"
        }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# CLOCK NETWORK
# From each clock port through buffers, inverters, delay cells and gates. Cells are grouped by kind and master.
set groups {}
set slews {}
set visited {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "port $clock or its net is missing"
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $visited $inst]} continue
            dict set visited $inst 1
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL"} {
                stop "no timing pin for [$iterm getName]"
            }
            set cell [[sta::Pin_instance $pin] liberty_cell]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                set outputs [output_nets $inst]
                set kind [expr {[llength $outputs] ? "tree" : "dummy"}]
                lappend pending {*}$outputs
            } elseif {[clock_propagates $inst]} {
                set kind gate
                lappend pending {*}[output_nets $inst]
            } elseif {[get_property $pin is_register_clock]} {
                set kind flop
            } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            } else {
                stop "$clock reaches [$iterm getName], which is no clock pin"
            }
            if {$kind in {flop gate macro}} {
                set driver [$net getFirstOutput]
                set driver_master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
                foreach name $slew_scene_names {
                    dict lappend slews [list $kind $driver_master $name] [list [worst_slew $pin $scenes($name)] [$iterm getName]]
                }
            }
            lassign [sta::instance_power [sta::Pin_instance $pin] $scenes($power_scene_name)] internal switching leakage total
            set key [list $kind $master]
            if {![dict exists $groups $key]} {
                dict set groups $key {0 0.0 0.0 0.0 0.0}
            }
            lassign [dict get $groups $key] count sum_internal sum_switching sum_leakage sum_total
            dict set groups $key [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
        }
    }
}
if {![dict size $groups]} {
    stop "no clock network found from $clocks"
}

# REPORT
puts ""
puts "Clock power at $power_scene_name with only the clocks toggling, placement parasitics, clock wire as the trunk"
puts "Database $database"
puts ""
puts [format "  %-6s %-24s %6s %9s %9s %9s %9s" kind cell count internal switching leakage total]
set totals {}
foreach kind {tree dummy gate flop macro} {
    foreach key [lsort -index 1 [dict keys $groups]] {
        if {[lindex $key 0] ne $kind} continue
        lassign [dict get $groups $key] count internal switching leakage total
        puts [format "  %-6s %-24s %6d %9.3f %9.3f %9.4f %9.3f" $kind [lindex $key 1] $count \
            [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
        dict incr totals $kind,count $count
        foreach field {internal switching total} value [list $internal $switching $total] {
            if {![dict exists $totals $kind,$field]} {
                dict set totals $kind,$field 0.0
            }
            dict set totals $kind,$field [expr {[dict get $totals $kind,$field] + $value}]
        }
    }
}
puts ""
set network 0.0
foreach kind {tree dummy gate flop macro} {
    if {![dict exists $totals $kind,count]} continue
    puts [format "  %-6s %6d cells %9.3f mW (internal %.3f, switching %.3f)" $kind [dict get $totals $kind,count] \
        [expr {[dict get $totals $kind,total] * 1e3}] [expr {[dict get $totals $kind,internal] * 1e3}] \
        [expr {[dict get $totals $kind,switching] * 1e3}]]
    if {$kind ne "macro"} {
        set network [expr {$network + [dict get $totals $kind,total]}]
    }
}
puts [format "clock_power: %.3f mW in the cells that drive clock nets and the flops' clock pins, macros apart" [expr {$network * 1e3}]]
lassign [sta::design_power $scenes($power_scene_name)] total_internal total_switching total_leakage total_power
puts [format "clock_power: design %.3f mW at %s with only the clocks toggling" [expr {$total_power * 1e3}] $power_scene_name]

# Worst clock slew at the sinks by the cell that drives them
puts ""
puts [format "  %-6s %-22s %-6s %6s %9s  %s" sinks driver corner pins slew pin]
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [dict keys $slews]]]] {
    set entries [dict get $slews $key]
    set worst [lindex [lsort -real -decreasing -index 0 $entries] 0]
    puts [format "  %-6s %-22s %-6s %6d %9.4f  %s" {*}$key [llength $entries] [lindex $worst 0] [lindex $worst 1]]
}
exit 0
