# ============================================================================
# tile_pdn.tcl   Power grid of mxu_tile, M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps serve the bands; M7 straps cross the strips and
# land on their M6 pins; the M8/M9 mesh carries the supply from the feed
# points, whose straps are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing than the default via arrays give
# between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------

define_pdn_grid -name strips -voltage_domains CORE -macro -cells {mxu_strip} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid strips -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -halo {2.0 0.54 2.0 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
