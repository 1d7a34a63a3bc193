read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# Every layer that the block uses is obstructed over the whole outline, except around its own pins, so that
# the chip's wires reach the signal pins from outside the edge and its vias land on the supply straps.
proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc free_boxes {die holes} {
    lassign $die x0 y0 x1 y1
    set xs [list $x0 $x1]
    foreach hole $holes {
        lassign $hole left bottom right top
        lappend xs [expr {max($x0, min($x1, $left))}] [expr {max($x0, min($x1, $right))}]
    }
    set xs [lsort -integer -unique $xs]
    set boxes {}
    set open {}
    set previous {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set blocked {}
        foreach hole $holes {
            lassign $hole hole_left hole_bottom hole_right hole_top
            if {$hole_left < $right && $hole_right > $left} {
                lappend blocked [list $hole_bottom $hole_top]
            }
        }
        set spans {}
        set y $y0
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span low high
            if {$low > $y} {
                lappend spans [list $y [expr {min($low, $y1)}]]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < $y1} {
            lappend spans [list $y $y1]
        }

        # Neighbouring slices with the same free spans are joined
        if {$spans eq $previous} {
            set open [lmap box $open {lreplace $box 2 2 $right}]
        } else {
            lappend boxes {*}$open
            set open [lmap span $spans {list $left [lindex $span 0] $right [lindex $span 1]}]
        }
        set previous $spans
    }
    lappend boxes {*}$open
    return $boxes
}

set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set lef [open $out/aer_top.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO aer_top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN aer_top 0 0 ;"
puts $lef "  SIZE [um [lindex $die 2]] BY [um [lindex $die 3]] ;\n  SYMMETRY X Y ;"

set holes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [$bterm getSigType]]
    puts $lef "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
    foreach pin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ni $layers} {
                error "pin [$bterm getName] lies on [$layer getName]"
            }
            puts $lef "      LAYER [$layer getName] ;"
            puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
            set space [$layer getSpacing]
            dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
        puts $lef "    END"
    }
    puts $lef "  END [$bterm getName]"
}

puts $lef "  OBS"
foreach name $layers {
    puts $lef "    LAYER $name ;"
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    foreach box [free_boxes $die $layer_holes] {
        puts $lef "      RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
    }
}
puts $lef "  END\nEND aer_top\n\nEND LIBRARY"
close $lef

# PIN ORDER
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set columns 32
set bus_width {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> base]} {
        dict incr bus_width $base
    }
}
set lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "port $name has [llength $pins] pin shapes"
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "port $name has [llength $boxes] boxes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Pins are centred on the die edge
    if {$y == [$die yMax]} {
        set side north
        set along $x
    } elseif {$y == [$die yMin]} {
        set side south
        set along $x
    } elseif {$x == [$die xMin]} {
        set side west
        set along [expr {[$die yMax] - $y}]
    } elseif {$x == [$die xMax]} {
        set side east
        set along [expr {[$die yMax] - $y}]
    } else {
        error "port $name is on no edge of the die"
    }

    # Each north pin must lie in the slice of the column that its bit belongs to
    set column -
    if {$side eq "north"} {
        set column [expr {($x - [$die xMin]) * $columns / $width}]
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            error "north port $name is not a column bus bit"
        }
        set owner [expr {$index / ([dict get $bus_width $base] / $columns)}]
        if {$owner != $column} {
            error "$name belongs to column $owner but lies in the slice of column $column"
        }
    }
    lappend lines [list $side $along $name [[$box getTechLayer] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] $column]
}

set lines [lsort -command {apply {{a b} {
    set sides {north 0 south 1 west 2 east 3}
    set key [expr {[dict get $sides [lindex $a 0]] - [dict get $sides [lindex $b 0]]}]
    if {$key == 0} {
        set key [expr {[lindex $a 1] - [lindex $b 1]}]
    }
    return $key
}}} $lines]

set file [open $out/aer_top.pins w]
puts $file [format "%-20s %-6s %-8s %10s %10s %6s" pin side layer x_um y_um column]
foreach line $lines {
    lassign $line side along name layer x y column
    puts $file [format "%-20s %-6s %-8s %10s %10s %6s" $name $side $layer $x $y $column]
}
close $file
puts "handoff: [llength $lines] pins in $out/aer_top.pins"
