read_db $::env(HANDOFF_DB)

# Clock-to-output of the graded arcs again, at a second load. OpenSTA keeps an output's first delay when its
# load changes in a session, so the second load needs a session of its own.
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
set load $::env(HANDOFF_LOAD)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $dir/logs/model_$corner.sdc
set ::env(SIGNOFF_CORNER) $::env(HANDOFF_GRADE)
source constraints/aer_top_grade.tcl
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set arcs {}
set source [open $dir/logs/graded_$corner.tsv]
while {[gets $source line] >= 0} {
    lassign [split $line \t] name clock type
    if {$type eq "rising_edge"} {
        lappend arcs [list $name $clock]
        set_output_delay 0.0 -clock $clock [get_ports $name]
    }
}
close $source
set_load $load [all_outputs]

set graded [open $dir/logs/graded_${corner}_far.tsv w]
puts $graded "# load $load"
foreach arc $arcs {
    lassign $arc name clock
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set values {}
    foreach edge {rise fall} {
        lappend values [expr {$period - [get_property $port slack_max_$edge]}] [get_property $port slack_min_$edge]
    }
    puts $graded [join [list $name $clock rising_edge {*}$values] \t]
}
close $graded
puts "handoff: [llength $arcs] outputs of aer_top_$corner timed at $load pF"
