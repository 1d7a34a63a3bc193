# The platform's values are nominal. Sign-off times the slow corner with the maximum RC and the fast corner
# with the minimum, which the kit's extraction gives as the nominal capacitance times 1.12 and 0.88 (the
# C_UNIT of sign-off's SPEF files), so the flow scales each corner's capacitance alike.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_platform [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_platform] \n]
close $rc_platform
set rc_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {$corner ni $rc_corners} {
        continue
    }
    foreach line $rc_lines {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
            set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
        } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
            set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
        }
    }
    puts "set_rc: $corner capacitance times $scale"
}

# Sign-off sets the cuts to the technology LEF's resistance (20 ohm a cut against the platform's 2)
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $lef] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            set layer [lindex $words 1]
            set cut 0
        }
        TYPE {
            set cut [expr {[lindex $words 1] eq "CUT"}]
        }
        RESISTANCE {
            if {$cut && $layer ne "" && [string is double -strict [lindex $words 1]]} {
                set_layer_rc -via $layer -resistance [expr {[lindex $words 1] / 1000.0}]
            }
        }
        END {
            set layer ""
            set cut 0
        }
    }
}
close $lef
