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
# The die is 5:2. The core sits on the site and row grid (0.48 x 3.78 um) with the margin below it
# and to the west, so that cell pins line up with the tracks.
set site_width 0.48
set row_height 3.78
set track_y 0.42
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]

# (2.5 h - 2 mx) (h - 2 my) = core area, solved for the die height h
set a 2.5
set b [expr {-(2.5 * 2 * $margin_y + 2 * $margin_x)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height_exact [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

set rows [expr {int(round(($die_height_exact - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round(2.5 * $die_height * 200) / 200.0}]
set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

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
