set db [ord::get_db]
set block [ord::get_db_block]

# Every flop of the kit has an asynchronous reset and a scan twin with the same pins plus SCD and SCE
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
            utl::error FLW 20 "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    # The scan master has two more pins, so odb cannot swap it in place. A new instance takes over
    # every connection and then the name, which equivalence and the constraints rely on.
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] "${name}_scan"]
    if {$twin eq "NULL"} {
        utl::error FLW 21 "cannot create the scan twin of $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable

    # Until the chains are stitched, each flop shifts its own output
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$twin findITerm Q] connect $output
    }
    [$twin findITerm SCD] connect $output
    incr swapped
}
puts "scan: $swapped flops replaced"
if {!$swapped} {
    utl::error FLW 22 "no flop replaced"
}
