# The stock flow leaves the supply check out, so an open grid would only show at sign-off.
# Cells are not placed yet, so only the grid and the macros are judged here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        utl::error FLW 30 "grid check failed on $net: $message"
    }
}
