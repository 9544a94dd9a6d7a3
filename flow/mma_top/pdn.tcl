# ============================================================================
# pdn.tcl
# Top power grid, rails to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and the M5 and M6 straps feed the cells of the strip and the
# channels. M7 crosses the tiles' M6 pins, and the M8 and M9 mesh lies under
# the bumps, which repeat every 50 um on each rail.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 2.16  -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.32  -offset 1.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 12.50 -offset 5.450
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 12.50 -offset 5.450

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts above M6 need more room than the default via arrays leave.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tiles have their supply pins on M6, so the core grid's M7 straps that
# cross them are joined to those pins.
define_pdn_grid -name tiles -macro -cells {mma_tile} -voltage_domains CORE -halo 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------
pdngen

# The kit gives M8 and M9 no resistance, which the grid analysis needs: the
# values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
