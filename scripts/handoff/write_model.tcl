read_db $::env(HANDOFF_DB)

# Only this corner is loaded. With both in one session the fast model takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The hand-off SDC without its port budgets, uncertainty and reset bounds. The model times the reset pins
# as recovery and removal against the clock pin, as a top will.
set source [open $dir/aer_top_func.sdc]
set model_sdc $dir/logs/model_$corner.sdc
set sdc [open $model_sdc w]
set command ""
while {[gets $source line] >= 0} {
    append command $line \n
    if {[string index $line end] eq "\\"} continue
    if {![regexp {^(set_input_delay|set_output_delay|set_clock_uncertainty|set_max_delay|set_false_path) } $command]} {
        puts -nonewline $sdc $command
    }
    set command ""
}
close $source
close $sdc
read_sdc $model_sdc
set ::env(SIGNOFF_CORNER) $::env(HANDOFF_GRADE)
source constraints/aer_top_grade.tcl

# The chip's tree ahead of the pin is the top's, so the model carries the block's own insertion only
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set nominal $dir/logs/aer_top_$corner.nominal.lib
write_timing_model -library_name aer_top_$corner -cell_name aer_top $nominal

# GRADED ARCS
# write_timing_model leaves the derates out, so every port arc is timed again here with the grade, outputs
# at the first load of the model's tables, and the model takes these values afterwards
set arcs {}
set pin ""
set related ""
set library [open $nominal]
while {[gets $library line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type] && $related ne ""} {
        dict set arcs [list $pin $related $type] 1
    } elseif {[regexp {index_1\("([0-9.]+)} $line -> first_load] && ![info exists reference_load]} {
        set reference_load $first_load
    }
}
close $library

# A port with arcs to two clocks (the resets) gets its delay on one clock at a time, further below
set delayed {}
dict for {arc unused} $arcs {
    lassign $arc name clock type
    if {[dict exists $delayed $name]} {
        dict set delayed $name $clock 1
        continue
    }
    dict set delayed $name $clock 1
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $port
    } else {
        set_output_delay 0.0 -clock $clock $port
        set_load $reference_load $port
    }
}

set graded [open $dir/logs/graded_$corner.tsv w]
puts $graded "# load $reference_load"
# Ports on two clocks go last, because each of their delay changes sets the timing off again
set ordered [lsort -command {apply {{a b} {
    upvar delayed delayed
    expr {[dict size [dict get $delayed [lindex $a 0]]] - [dict size [dict get $delayed [lindex $b 0]]]}
}}} [dict keys $arcs]]
foreach arc $ordered {
    lassign $arc name clock type
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set values {}
    set sides [dict get {rising_edge {max min} setup_rising max recovery_rising max hold_rising min removal_rising min} $type]
    foreach edge {rise fall} {
        foreach side {max min} {
            if {$side ni $sides} {
                lappend values -
                continue
            }
            # A port on one clock reads its own slack. One on two clocks searches the paths of each clock
            # alone, and a path end is freed by the next search, so its slack is read at once.
            if {[dict size [dict get $delayed $name]] == 1} {
                set slack [get_property $port slack_${side}_$edge]
            } else {
                if {[get_property $port direction] eq "input"} {
                    set_input_delay 0.0 -clock $clock $port
                    set found [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
                } else {
                    set_output_delay 0.0 -clock $clock $port
                    set found [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
                }
                set slack [expr {$found eq "" ? "INF" : [get_property $found slack]}]
            }
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend values -
                continue
            }
            if {$type eq "rising_edge"} {
                lappend values [expr {$side eq "max" ? $period - $slack : $slack}]
            } else {
                lappend values [expr {$side eq "max" ? $period - $slack : -$slack}]
            }
        }
    }
    puts $graded [join [list $name $clock $type {*}$values] \t]
}

# Insertion of each clock, earliest and latest sink, for the clock tree arcs
foreach clock {clk reg_clk} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    foreach edge {rise fall} {
        if {![regexp "$edge -> $edge\n.*?\n\\s*(\\S+)\\s+(\\S+) latency\n" $text -> early late]} {
            error "no $edge latency of $clock in:\n$text"
        }
        puts $graded "# latency $clock $edge $early $late"
    }
}
close $graded
puts "handoff: [dict size $arcs] arcs of aer_top_$corner timed with the grade"
