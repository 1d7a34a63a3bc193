set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set synth_cells 0
set synth_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [string match sg13g2_buf_* [$master getName]]} {
        incr synth_buffers
    }
    incr synth_cells
}

# ABC inserts buffers for its own timing model only. They go before the outline is sized.
remove_buffers

set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macro_count != 8} {
    utl::error FLW 1 "expected 8 macros, found $macro_count"
}

# OUTLINE
# The die is 5:2 and fixed, so that it no longer moves with synthesis. It was solved once for 52%
# starting utilization from the frozen RTL's netlist (run 20: 1,738,347.6 um2 of cells after the ABC
# buffers are removed, 1,200,819.2 um2 of macros), with the core on the site and row grid
# (0.48 x 3.78 um) and a margin of 21 sites and 3 rows, so that cell pins line up with the tracks.
# The specification's floorplan section gives the derivation; the floorplan check holds the starting
# utilization that these boxes give to 52 +- 1 percent.
set die_width 3798.900
set die_height 1519.560
set core_llx 10.080
set core_lly 11.340
set core_urx 3788.640
set core_ury 1508.220
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]

set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# HEIGHT BUDGET
# Four macros, two channels, the halo pair between the back-to-back macros, and what is left for the north band
set macro_height 191.34
set stack_height [expr {4 * $macro_height + 2 * $::env(MACRO_CHANNEL) + 2 * $::env(MACRO_HALO)}]
set band_height [expr {$core_height - $stack_height - $::env(MACRO_HALO)}]

set report [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
foreach {name value} [list \
    synth_cells $synth_cells synth_buffers $synth_buffers \
    cells $cell_count cell_area_um2 [format %.1f $cell_area] \
    macros $macro_count macro_area_um2 [format %.1f $macro_area] \
    die_width_um [format %.3f $die_width] die_height_um [format %.3f $die_height] \
    core_width_um [format %.3f $core_width] core_height_um [format %.3f $core_height] \
    start_utilization_pct [format %.2f $start_utilization] \
    stack_height_um [format %.2f $stack_height] north_band_um [format %.2f $band_height]] {
    puts $report "$name $value"
    puts "floorplan: $name $value"
}
close $report
