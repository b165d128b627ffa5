# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps up and M6 straps across. The M6
# straps are the supply pins that the top joins from M7.
# M5 runs at half the M6 pitch. The channel rows end at the macro halos, off
# any strap grid, and at 5.4 um the rails under bank 1's capture strip hung
# 4.5 um from their last via stack, which broke the slice's share of the IR
# drop. At 2.7 um no rail end lies more than one pitch from a stack, and each
# M5 to M6 via carries half the current.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The fakeram supply pins are M4 bars across the whole macro, and the M5
# straps that pass over them take a via at every crossing.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
