read_db $::env(POWER_TRIAL_DB)

# PHYSICAL CELLS
# Fill, decap, tap and antenna cells carry no logic, and the simulation has no model for them
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal }
        }
        if {!$signal || [$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP}
            || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
puts "PHYSICAL [lsort $physical]"

write_verilog -remove_cells $physical $::env(POWER_TRIAL_NETLIST)

# TRACED NETS
# Only the internal nets are traced. The ports alias the bench's own variables, and tracing them stopped
# Verilator 5.046 with an internal error (V3Localize) while gate optimization was on.
set file [open $::env(POWER_TRIAL_NETLIST)]
set text [read $file]
close $file
set ports [string first "\n input " $text]
set wires [string first "\n wire " $text]
if {$ports < 0 || $wires < $ports} {
    error "TRIAL FAIL no port and wire declarations in $::env(POWER_TRIAL_NETLIST)"
}
set text "[string range $text 0 $ports]/*verilator tracing_off*/[string range $text $ports+1 $wires]/*verilator tracing_on*/[string range $text $wires+1 end]"
set file [open $::env(POWER_TRIAL_NETLIST) w]
puts -nonewline $file $text
close $file
