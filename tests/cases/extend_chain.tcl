# openroad -exit tests/cases/extend_chain.tcl with EXTEND_DB (changed in place) and EXTEND_CHAIN
# One scan flop is added after the last flop of a chain, as an ECO adds its new flops, so that the flush
# is seen to take a chain that is longer than the stitch made it.
read_db $::env(EXTEND_DB)
set block [ord::get_db_block]
set index $::env(EXTEND_CHAIN)

# LAST FLOP OF THE CHAIN
set net [[$block findBTerm "scan_out\[$index\]"] getNet]
set driver NULL
while {1} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        break
    }
    set buffer_input [$inst findITerm A]
    set net [$buffer_input getNet]
    set driver NULL
}
set last $inst
if {![info exists buffer_input]} {
    error "scan_out\[$index\] is driven by [$last getName] without a port buffer"
}
if {![string match sg13g2_sdfrbp* [[$last getMaster] getName]]} {
    error "scan_out\[$index\] is driven by [$last getName], not a scan flop"
}

# NEW FLOP
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] extend_chain_flop]
foreach pin {CLK RESET_B SCE D} {
    [$flop findITerm $pin] connect [[$last findITerm $pin] getNet]
}
[$flop findITerm SCD] connect $net
set output [odb::dbNet_create $block extend_chain_q]
[$flop findITerm Q] connect $output
$buffer_input disconnect
$buffer_input connect $output
$flop setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
$flop setPlacementStatus PLACED
puts "added [$flop getName] after [$last getName] on chain $index"
write_db $::env(EXTEND_DB)
