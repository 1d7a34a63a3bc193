# A few ports of each interface, timed alike on the routed block and on its model in a top: clocks propagated
# from the pins, no uncertainty, every delay outside the block zero and a 20 fF load. The block is read with
# the constraints that its model was written from, whose input driver the model's scalar input arcs assume.
# An input gives its setup and hold arcs to the clock pin, an output its longest and shortest clock-to-output.
set check_ports {
    col_valid[0] col_hits[0] col_hits[1023] col_tag[127] col_code[0] col_code[319]
    col_ready[0] col_grant_valid[31] col_grant_row[0] col_grant_row[159]
    link_ready link_valid link_last link_data[0] link_data[63]
    reg_req reg_write reg_addr[0] reg_wdata[23] reg_ack reg_rdata[0] reg_rdata[23]
}

proc port_arcs {file} {
    global check_ports
    if {![llength [all_clocks]]} {
        create_clock -name clk -period 8.695 [get_ports clk]
        create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
    }
    set_propagated_clock [all_clocks]
    set_load 0.020 [all_outputs]

    foreach name $check_ports {
        set port [get_ports $name]
        if {$port eq ""} {
            error "port $name not found"
        }
        set clock [expr {[string match reg_* $name] ? "reg_clk" : "clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }

    set report [open $file w]
    foreach name $check_ports {
        set port [get_ports $name]
        set clock [expr {[string match reg_* $name] ? "reg_clk" : "clk"}]
        set period [get_property [get_clocks $clock] period]
        # A path end is freed by the next search, so its slack is read at once
        set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach side {max min} {
            set found [find_timing_paths $through $port -path_delay $side]
            if {$found eq ""} {
                error "no timed $side path through $name"
            }
            lappend slacks [get_property $found slack]
        }
        lassign $slacks late_slack early_slack
        if {[get_property $port direction] eq "input"} {
            set kinds {setup hold}
            set values [list [expr {$period - $late_slack}] [expr {-$early_slack}]]
        } else {
            set kinds {max_output min_output}
            set values [list [expr {$period - $late_slack}] $early_slack]
        }
        foreach kind $kinds value $values {
            puts $report [format "%s\t%s\t%s\t%.4f" $name $clock $kind $value]
        }
    }
    close $report
}
