# Power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid: M1 and M2 rails, M3, M5 and M6 straps, block pins on M6
# VDD and VSS straps on M6 alternate every half pitch, rather than standing in pairs, so that the
# chip can lay an M8 strap of the same net over every one of them.
set m6_spacing [expr {$::env(M6_STRAP_PITCH) / 2 - $::env(M6_STRAP_WIDTH)}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $m6_spacing \
  -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Tie the rails to M6 halfway between the M5 pairs too
# Rows stop 2.16 um short of a macro and the macro's halo removes the straps within 2 um of it, so
# the cells along a macro edge can sit up to 5.3 um of thin rail away from the next M5 pair. M3
# pairs between the M5 pairs, stacked onto every M6 strap that they cross, halve that distance and
# leave the M5 layout that the pins are placed around as it is.
set m3_offset [expr {$::env(M5_STRAP_OFFSET) + $::env(M5_STRAP_PITCH) / 2}]
add_pdn_stripe -grid core -layer M3 -width $::env(M3_STRAP_WIDTH) -spacing $::env(M3_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $m3_offset
add_pdn_connect -grid core -layers {M2 M3}

# Fill each M5 and M6 crossing, and each M3 and M6 crossing, with an array of cuts
# The cut pitch is given because pdngen's default array spaces the cuts of the upper via layers
# closer than the DRC deck allows. The M3 stacks carry little current, and two rows of cuts keep
# their M4 pads short, so that they take few M4 tracks along each M6 strap.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $::env(V5_CUT_PITCH)
add_pdn_connect -grid core -layers {M3 M6} -cut_pitch $::env(V5_CUT_PITCH) -max_rows 2

# Join the bank supply pins on M4 to M5 straps over each macro
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6} -cut_pitch $::env(V5_CUT_PITCH)

# Join the line buffer supply pins the same way
# Keep their grid's halo short at the bottom. The core M3 and M5 straps of the channels underneath
# then run on to the M6 strap in the corridor below the macros, instead of ending halfway between
# two VSS straps.
define_pdn_grid -name line_buffer -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 MY} -halo {2.0 0.5 2.0 2.0}
add_pdn_stripe -grid line_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid line_buffer -layers {M4 M5}
add_pdn_connect -grid line_buffer -layers {M5 M6} -cut_pitch $::env(V5_CUT_PITCH)
