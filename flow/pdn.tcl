# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, which feeds the block where its own straps cross these.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 46.4 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps run along the middle of a row, clear of the rails. The
# stacked vias from the rails up to TopMetal1 then never meet a Metal5 strap
# (over a rail they stop pdngen).
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 24.86 -pitch 52.92 -offset 20.79
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAM supplies are upright Metal4 pins (VDD! near the pin edge,
# VDDARRAY! over the array, VSS! throughout). The Metal5 straps alternate
# every 10 um from 7 um above the macro edge, so that in both orientations
# each strap lies fully on the pins it crosses.
define_pdn_grid -name sram -macro -grid_over_boundary -halo {0 0 0 0} \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 7.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
