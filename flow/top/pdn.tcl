# ============================================================================
# pdn.tcl: top power grid, M8 and M9 over the die
# ============================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The top's own rows reach M8 through sparse M5 straps, which leave M2, M4
# and M6 to the spine's wires. M8 and M9 carry no signal, so their straps
# stand as close as the kit's 1 um spacing of wide M8 and M9 allows.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The M5 straps stand 9.9 um from the core's west edge, so that each end of
# the spine's rows (x 345.006 to 378.810 um) has a strap within 1 um. With an
# offset of 0.3 um the spine's east strap fell into the lanes' grid halo and
# the rows' east ends were fed over 10 um of M1 and M2 rails alone, where
# the trunk's last clock buffers dropped 1.49% on VDD and 1.51% on VSS
# (release run R5, layout T31, limit 1.0%).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 9.9
add_pdn_stripe -grid top -layer M8 -width 1.8  -spacing 1.2   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8  -spacing 1.2   -pitch 6.0  -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The M5 to M8 stacks stand on the M5 straps, which carry only the top's own
# rows. Without limits pdngen drew 24 rows of cuts: V6 cuts 34 nm apart,
# where the kit wants 45 (V6.S.1-2-3), and M6 pads 1.57 um tall, where the
# kit allows 640 nm (M6.W.2), 21,941 and 333 markers in release run R2.
# Seven rows at a 78 nm cut pitch give M6 pads 522 nm tall.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
# Cut pitches keep the V8 cuts at the kit's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes
# M7 straps over each lane join its M6 supply pins to the M8 straps. Each
# lane draws about 83 mA, and the drop at its pins follows the pitch of
# these straps: 2.04% at 10.8 um (R3) and 0.70% at 3.6 um (G4), against
# the top's 1.0%, while denser M8 and M9 alone gave 1.85% (G1). They take
# 30% of the M7 tracks over the lanes. The V6 cuts need a pitch of 78 nm,
# which pdngen does not choose by itself.
define_pdn_grid -name lanes -macro -cells {vtu_lane} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -pitch 3.6 -offset 1.8
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M7 M8}
