# Flop power with the run's activity, then again with only CLK toggling
set run $::env(POWER_RUN)
read_liberty $::env(POWER_LIBERTY)
read_liberty $run/power/macro0.lib
read_db $::env(POWER_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# The run's files assume its own folder and namespace
cd $run/power
source ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set flops {}
foreach inst [sta::network_leaf_instances] {
    if {[string match sg13g2_sdfrbpq_* [get_property $inst ref_name]]} { lappend flops $inst }
}
foreach inst $flops {
    set full([get_full_name $inst]) [sta::instance_power $inst [sta::cmd_scene]]
}

# Rates to zero, duties kept, so that the CLK pin's state conditions see the same probabilities. Every
# duty is read before the first one is set, because a set discards the propagated activities.
set settings {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set activity [get_property $pin activity]
        if {[lindex $activity 2] eq "user"} {
            lappend settings $pin [lindex $activity 1]
        }
    }
}
foreach {pin duty} $settings {
    sta::set_power_pin_activity $pin 0 $duty
}

set out [open $::env(POWER_CLOCK_PIN) w]
puts $out "instance\tinternal_w\tclock_pin_internal_w"
foreach inst $flops {
    set name [get_full_name $inst]
    set clock_only [sta::instance_power $inst [sta::cmd_scene]]
    puts $out [join [list [string map {\\ {}} $name] [lindex $full($name) 0] [lindex $clock_only 0]] \t]
}
close $out
puts "FLOPS [llength $flops]"
