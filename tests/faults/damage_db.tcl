# openroad -exit tests/faults/damage_db.tcl with DAMAGE_DB (damaged in place) and DAMAGE (macro or scan_enable)
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

proc by_name {objects} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

switch $::env(DAMAGE) {
    macro {
        foreach inst [by_name [$block getInsts]] {
            if {[[$inst getMaster] isBlock]} {
                set turned [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]
                puts "turned [$inst getName] from [$inst getOrient] to $turned"
                $inst setPlacementStatus PLACED
                $inst setOrient $turned
                $inst setPlacementStatus FIRM
                break
            }
        }
    }
    scan_enable {
        # The chains stay whole, but one flop halfway down the list by name stops shifting
        set flops {}
        foreach inst [by_name [$block getInsts]] {
            if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
        set inst [lindex $flops [expr {[llength $flops] / 2}]]
        set pin [$inst findITerm SCE]
        puts "disconnected [$inst getName]/SCE from [[$pin getNet] getName]"
        $pin disconnect
    }
    default {
        error "DAMAGE must be macro or scan_enable"
    }
}
write_db $::env(DAMAGE_DB)
