# Writes a damaged copy of a database for the failing runs of the clock checks:
# openroad -no_init -exit scripts/clock/break_db.tcl with BREAK_DB, BREAK_OUT and BREAK (sink, rule, narrow, wires or subtree)
read_db $::env(BREAK_DB)
set block [ord::get_db_block]

proc clock_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend found $net
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

switch $::env(BREAK) {
    sink {
        set done 0
        foreach net [clock_nets] {
            foreach iterm [$net getITerms] {
                if {!$done && [[$iterm getMTerm] getName] eq "CLK"} {
                    puts "disconnected [$iterm getName] from [$net getName]"
                    $iterm disconnect
                    set done 1
                }
            }
        }
    }
    rule {
        foreach net [clock_nets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                puts "removed [[$net getNonDefaultRule] getName] from [$net getName]"
                $net setNonDefaultRule NULL
                break
            }
        }
    }
    narrow {
        # What create_ndr leaves when the widths are written as {Metal4:0.4 Metal5:0.4}
        set rule [$block findNonDefaultRule clock_trunk]
        foreach name {Metal4 Metal5} {
            set layer [[[ord::get_db] getTech] findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            $layer_rule setWidth [$layer getWidth]
            $layer_rule setSpacing 0
        }
        puts "set clock_trunk to the minimum width and no spacing on Metal4 and Metal5"
    }
    wires {
        set count 0
        foreach net [clock_nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        puts "removed the wires of $count clock nets"
    }
    subtree {
        # A buffer under the first clock gate, as under a gate that drives a buffered subtree, so that the
        # gate's input and output nets become trunk nets without the rule or a trunk wire
        set gate ""
        foreach inst [$block getInsts] {
            if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} {
            error "no clock gate with a connected output"
        }
        set gated [[$gate findITerm GCLK] getNet]
        set net [odb::dbNet_create $block clk_subtree]
        $net setSigType CLOCK
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk_subtree_buffer]
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $net
        puts "put clk_subtree_buffer under [$gate getName] between [$gated getName] and its flops"
    }
    default {
        error "BREAK must be sink, rule, narrow, wires or subtree"
    }
}
write_db $::env(BREAK_OUT)
