set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]

set pitch_x 0.48
set pitch_y 0.42

proc port_index {name} {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name 0]
}

# PORTS BY GROUP
set ::pin_groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [port_index [$bterm getName]] base index
    dict lappend ::pin_groups $base [list $index [$bterm getName]]
}
dict for {base members} $::pin_groups {
    dict set ::pin_groups $base [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
}

proc take {base} {
    if {![dict exists $::pin_groups $base]} {
        utl::error FLW 10 "port $base not found"
    }
    set names [dict get $::pin_groups $base]
    dict unset ::pin_groups $base
    return $names
}

# NORTH EDGE
# 54 pins per column, column 0 at the west end, each column inside its own 1/32 of the edge
set columns 32
set column_order {col_valid col_ready col_hits col_tag col_grant_valid col_grant_row col_code}
set column_pins {}
foreach base $column_order {
    set names [take $base]
    set width [expr {[llength $names] / $columns}]
    if {$width * $columns != [llength $names]} {
        utl::error FLW 11 "$base has [llength $names] bits, not a multiple of $columns"
    }
    for {set c 0} {$c < $columns} {incr c} {
        dict lappend column_pins $c {*}[lrange $names [expr {$c * $width}] [expr {($c + 1) * $width - 1}]]
    }
}
set slice [expr {$die_width / $columns}]
for {set c 0} {$c < $columns} {incr c} {
    set names [dict get $column_pins $c]
    set spacing [expr {floor($slice / [llength $names] / $pitch_x) * $pitch_x}]
    set first [expr {$c * $slice + ($slice - ([llength $names] - 1) * $spacing) / 2.0}]
    set first [expr {ceil($first / $pitch_x) * $pitch_x}]
    set i 0
    foreach name $names {
        place_pin -pin_name $name -layer Metal4 -location [list [expr {$first + $i * $spacing}] $die_height]
        incr i
    }
}

# SOUTH EDGE
# clk at the centre on Metal4, the link and rst_n split to either side of it
set south [concat [take link_data] [take link_valid] [take link_last] [take link_ready] [take rst_n]]
take clk
set centre [expr {round($die_width / 2.0 / $pitch_x) * $pitch_x}]
place_pin -pin_name clk -layer Metal4 -location [list $centre 0]
set spacing [expr {4 * $pitch_x}]
set clearance [expr {20 * $pitch_x}]
set half [expr {[llength $south] / 2}]
set i 0
foreach name [lrange $south 0 [expr {$half - 1}]] {
    place_pin -pin_name $name -layer Metal4 \
        -location [list [expr {$centre - $clearance - ($half - 1 - $i) * $spacing}] 0]
    incr i
}
set i 0
foreach name [lrange $south $half end] {
    place_pin -pin_name $name -layer Metal4 -location [list [expr {$centre + $clearance + $i * $spacing}] 0]
    incr i
}

# WEST AND EAST EDGES
# Both groups start at the top of the edge and must stay above the macro stacks.
set macro_height 0
foreach master_lib [[ord::get_db] getLibs] {
    foreach master [$master_lib getMasters] {
        if {[$master isBlock]} {
            set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
        }
    }
}
set stack_top [expr {$core_ly + 4 * $macro_height + 2 * $::env(MACRO_CHANNEL) + 2 * $::env(MACRO_HALO)}]
set spacing [expr {3 * $pitch_y}]
set top [expr {floor(($die_height - 20) / $pitch_y) * $pitch_y}]

set west [concat [take reg_clk] [take reg_rst_n] [take reg_req] [take reg_write] [take reg_addr] \
    [take reg_wdata] [take reg_ack] [take reg_rdata]]
set east [concat [take scan_en] [take scan_mode] [take scan_in] [take scan_out]]
foreach {edge names x} [list west $west 0 east $east $die_width] {
    set i 0
    foreach name $names {
        set y [expr {$top - $i * $spacing}]
        if {$y < $stack_top + 10} {
            utl::error FLW 12 "$edge pin $name at y $y reaches the macro stack (top $stack_top)"
        }
        place_pin -pin_name $name -layer Metal3 -location [list $x $y]
        incr i
    }
}

if {[dict size $::pin_groups]} {
    utl::error FLW 13 "ports without a side: [dict keys $::pin_groups]"
}
