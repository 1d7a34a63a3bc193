# NET NAMES
# A net that bears the name of an instance cannot stand in a Verilog netlist, where a module's nets and
# instances share one name space, and the SPEF reader takes such a net's internal nodes (NAME:N) for pins of
# the instance. The tree stage's port delay buffers (flow/clock_ports.tcl) give their output nets their own
# names, so each net that bears an instance's name gets the suffix _net, in the extraction's session and in
# the repair's alike.
proc unique_net_names {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            append new _
        }
        if {![$net rename $new]} {
            utl::error FLW 40 "net $name could not be renamed to $new"
        }
        incr renamed
    }
    return $renamed
}
