# The platform's clock wire estimate has almost eight times the resistance per micron of a trunk routed
# on Metal4 and Metal5 at twice the minimum width. On it the far taps look late by up to half a nanosecond
# and the balance delays the near ones. Clock wire is therefore estimated as the trunk: Metal5 across and
# Metal4 up, each at half its layer resistance. Leaf nets are short, so the lower resistance hardly
# changes them.
set scene [sta::cmd_scene]
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set_wire_rc -clock \
    -h_resistance [expr {[est::layer_resistance $metal5 $scene] / 2 * 1e-9}] \
    -h_capacitance [expr {[est::layer_capacitance $metal5 $scene] * 1e6}] \
    -v_resistance [expr {[est::layer_resistance $metal4 $scene] / 2 * 1e-9}] \
    -v_capacitance [expr {[est::layer_capacitance $metal4 $scene] * 1e6}]
