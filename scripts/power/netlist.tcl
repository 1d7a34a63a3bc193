# Instance, master and every signal pin with its direction and net, one instance a line
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set out [open $::env(POWER_NETLIST) w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend pins "[$mterm getName]:[string index [$mterm getIoType] 0]:[$net getName]"
    }
    puts $out [join [list [$inst getName] [$master getName] {*}$pins] \t]
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    puts $out [join [list [$bterm getName] PORT "PAD:[string index [$bterm getIoType] 0]:[$net getName]"] \t]
}
close $out
