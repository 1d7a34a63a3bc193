set out_dir $::env(POWER_TRIAL_OUT)
file delete $out_dir/groups.txt $out_dir/instances.tsv

# LIBRARIES AND DATABASE
read_liberty $::env(POWER_LIBERTY)
read_liberty $::env(POWER_TRIAL_SRAM_LIBERTY)
read_db $::env(POWER_TRIAL_DB)

# PARASITICS
# Without a SPEF the wires are estimated from placement with the flow's nominal layer values, as the flow
# does after the tree. Extracted files may use another divider than the database's names.
if {$::env(POWER_TRIAL_SPEF) ne ""} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_TRIAL_SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(POWER_TRIAL_SPEF)
    sta::set_path_divider /
    report_parasitic_annotation
} else {
    source $::env(FLOW_DIR)/set_rc.tcl
    estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(POWER_TRIAL_SDC)
set_propagated_clock [all_clocks]

# OpenSTA's SAIF reader takes no '/' in an instance name, which repair and buffering leave in the flat
# netlist, so the activity names those instances with a '.' in its place. They are renamed alike once the
# parasitics and constraints have been read by the database's names.
set block [ord::get_db_block]
set renamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] < 0} continue
    set name_in_activity [string map {/ .} $name]
    if {[$block findInst $name_in_activity] ne "NULL"} {
        error "TRIAL FAIL $name_in_activity names two instances"
    }
    $inst rename $name_in_activity
    dict set renamed [string map {\\ {}} $name_in_activity] [string map {\\ {}} $name]
}
puts "RENAMED [dict size $renamed] instances"

# ACTIVITY
read_saif -scope $::env(POWER_TRIAL_SCOPE) $::env(POWER_TRIAL_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        if {$origin eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
}
if {$annotated + $unannotated == 0} {
    error "TRIAL FAIL no pin count in the annotation report"
}

sta::redirect_file_begin $out_dir/unannotated.txt
report_activity_annotation -report_unannotated
sta::redirect_file_end

# POWER
report_power -digits 4
sta::redirect_string_begin
report_power -format json -digits 6
set json [sta::redirect_string_end]

set groups {}
foreach {-> group internal switching leakage total} [regexp -all -inline \
        {"(\w+)": \{\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": ([^\s,]+)\s*\}} $json] {
    dict set groups [string tolower $group] [list $internal $switching $leakage $total]
}
foreach group {clock sequential combinational macro total} {
    if {![dict exists $groups $group]} {
        error "TRIAL FAIL group $group missing from the power report"
    }
}

# The sign-off's power check takes 95% of pins as enough, so the trial does too
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
set minimum $::env(POWER_TRIAL_MIN_ANNOTATED)
puts [format "ANNOTATED %d of %d pins (%.2f%%), %d without activity" $annotated [expr {$annotated + $unannotated}] $share $unannotated]
if {$share < $minimum} {
    error [format "TRIAL FAIL too few annotated pins: %.2f%% against at least %s%%" $share $minimum]
}

set summary [open $out_dir/groups.txt w]
puts $summary [format "%-14s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach group {clock sequential combinational macro total} {
    puts $summary [format "%-14s %12.3f %12.3f %12.4f %12.3f" $group {*}[lmap watts [dict get $groups $group] {expr {$watts * 1e3}}]]
}
puts $summary [format "annotated_pins %d of %d (%.2f%%)" $annotated [expr {$annotated + $unannotated}] $share]
close $summary

set instances [open $out_dir/instances.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set power [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]
    set name [get_full_name $inst]
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    }
    puts $instances [join [list $name [get_property $inst ref_name] {*}$power] \t]
}
close $instances

puts "TRIAL PASS"
