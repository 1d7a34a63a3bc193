# Each signoff session times one corner. The flow loads slow and fast together and takes the aged set,
# which only makes fast-corner hold stricter.
set grade_corner slow_1p08V_125C
if {[info exists ::SIGNOFF_CORNER]} {
    set grade_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set grade_corner $::env(SIGNOFF_CORNER)
}

# CELLS
if {[string match slow* $grade_corner]} {
    # 5% OCV with 6% aging on data and launch clock, 5% OCV less 3% aging on capture clock
    set_timing_derate -late -cell_delay 1.113
    set_timing_derate -early -clock -cell_delay 0.92
    set_timing_derate -early -data -cell_delay 0.95
} else {
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -cell_delay 0.95
}

# NETS
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
