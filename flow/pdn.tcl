# ============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 supply pins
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

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M6 and M8 are both horizontal, so M7 straps carry the current between
# them. At a 21.6 um pitch the SRAM row, which draws over half the power,
# dropped 5.5 % on VSS: no VSS strap on M8 crossed the row, and its M6 straps
# reached M7 only every 21.6 um. At 10.8 um each supply gets an M8 strap over
# the row, and the M7 straps take about 10 % of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 cut spacing of the kit's deck,
# so these two connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. Close M5 straps over
# each macro tie them to the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x21 -halo 0.5

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.2 -offset 0.3

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
