# Sign-off reads the slow corner with the maximum RC and the fast corner with the minimum, the extracted
# capacitance times 1.12 and 0.88 (as in set_rc.tcl), so each corner gets a copy with that C_UNIT
proc read_corner_spefs {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $spef]
        set out [open $spef.$corner w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $out "*C_UNIT [expr {$value * $scale}] $unit"
                break
            }
            puts $out $line
        }
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $spef.$corner
    }
}
