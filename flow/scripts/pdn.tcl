# ============================================================================
# pdn.tcl  Power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The slice is fed from flip-chip bumps (16 um pads, 50 um apart for each
# rail). M9 straps of a rail repeat every 6.4 um, so every pad covers at least
# two of each rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6

# Vias. pdngen's default arrays break the V6 spacing rule and the GDS wires
# check on V8, so those two connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# The SRAM supply pins are M4 stripes across the whole macro. M5 straps over
# each macro take them up to M6; the bank columns draw the most current for
# their area, so their straps are twice as dense.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.08 -pitch 2.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
