read_db $::env(HANDOFF_DB)

# Both corners are loaded, so that the port reference is the register nearest the mean arrival at each
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/aer_top_$mode.sdc

# The grade goes with the corner, in the set-up script, and not with the mode
unset_timing_derate
set written $::env(HANDOFF_DIR)/logs/aer_top_$mode.written.sdc
write_sdc -no_timestamp $written

# CLOCK PORTS
# A driving cell on a clock port would put its delay into every arc of the timing model, and the chip's
# own tree drives these pins, so it is left out.
set source [open $written]
set sdc [open $::env(HANDOFF_DIR)/aer_top_$mode.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^set_driving_cell .*\[get_ports \{(reg_clk|clk)\}\]$} $line]} {
        incr dropped
        continue
    }
    puts $sdc $line
}
close $source
close $sdc
if {$dropped != 2} {
    error "expected a driving cell on clk and on reg_clk, found $dropped"
}
puts "handoff: aer_top_$mode.sdc written without the clock ports' driving cells"
