# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# CORE GRID
# M9 runs over the whole die and takes the bumps. M8 fills the top's own region, the
# corridor and the channels, and stops at the partitions, whose M8 pins it meets from
# M9. M7 straps stand 5.4 um apart, so the V7 stacks leave 77% of the M7 tracks to the
# links that cross the macro field. M5 runs at twice the platform's density, because
# the macros draw three times the cells' current per area through their M4 bars.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.3
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.3 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 arrays stand 34 nm apart, and the kit's deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default V8 arrays break the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# REGISTER FILE MACROS
# Their supply pins are M4 bars across the whole macro, met by the M5 straps above
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

# PARTITIONS
# Their supply pins are the M8 straps, met by the M9 straps above
define_pdn_grid -name partitions -macro -cells xbar_rowgroup -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114
