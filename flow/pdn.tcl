# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails run parallel to Metal5, so they reach the TopMetal1 straps through via stacks. TopMetal1 carries
# the block's supply pins and TopMetal2 stays free.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# MACRO GRID
# The short supply pins end 38.8 um from the pin edge, so the Metal5 pitch of 30 um puts a strap
# of each net over every one of them in either orientation.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 4.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
