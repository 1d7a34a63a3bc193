set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# BANKS BY NAME
# Group g and bank index k come from the instance path (u_bank_g1_k2 or g_channel[2] ... g1).
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {![regexp {(?:_k|g_channel\\?\[)(\d)} $name -> k] || ![regexp {_g(\d)} $name -> g]} {
        utl::error FLW 2 "cannot read bank group and index from $name"
    }
    dict set banks $g,$k $inst
}
if {[dict size $banks] != 8} {
    utl::error FLW 3 "expected banks g0-1 x k0-3, found [dict keys $banks]"
}

# STACKS
# From south to north MX, R0, MX, R0. The kit's macro has its signal pins on the south edge in R0,
# so each MX/R0 pair faces one channel and the middle pair sits back to back.
set macro_width [expr {[[[dict get $banks 0,0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $banks 0,0] getMaster] getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)

set rows_y [list \
    $core_ly \
    [expr {$core_ly + $macro_height + $channel}] \
    [expr {$core_ly + 2 * $macro_height + $channel + 2 * $halo}] \
    [expr {$core_ly + 3 * $macro_height + 2 * $channel + 2 * $halo}]]
set rows_orientation {MX R0 MX R0}

# West stack k = 0, 1 and east stack k = 2, 3. Each channel holds both groups of one bank index.
set west_x $core_lx
set east_x [expr {floor(($core_ux - $macro_width) / 0.48) * 0.48}]
dict for {bank inst} $banks {
    lassign [split $bank ,] g k
    set side [expr {$k < 2 ? "west" : "east"}]
    set row [expr {2 * ($k % 2) + $g}]
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [lindex $rows_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $rows_orientation $row] -exact
    $inst setPlacementStatus FIRM
    puts "macro: [$inst getName] g$g k$k $side row $row [lindex $rows_orientation $row] at $x $y"
}

set stack_top [expr {[lindex $rows_y 3] + $macro_height}]
puts "macro: stack top at $stack_top um, north band [expr {$core_uy - $stack_top - $halo}] um"
