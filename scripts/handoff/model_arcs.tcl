source [file dirname [info script]]/port_arcs.tcl
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
read_liberty -max $dir/aer_top_$corner.lib
read_liberty -min $dir/aer_top_${corner}_early.lib

# TOP
# A top holding the block alone, with its ports taken from the hand-off netlist
set netlist [open $dir/aer_top.v]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$\\\[\]]+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_|endmodule)} $line]} {
        break
    }
}
close $netlist
if {![llength $declarations]} {
    error "no port declarations in $dir/aer_top.v"
}
set top [open $dir/logs/model_top.v w]
puts $top "module model_top ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations {
    puts $top "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
}
puts $top "  aer_top u_block ([join [lmap port $declarations {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $dir/logs/model_top.v
link_design model_top

port_arcs $dir/logs/model_arcs_$corner.tsv
