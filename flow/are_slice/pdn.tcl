# Slice power grid
# M1 and M2 rails follow the rows, M5 straps run north-south and M6 straps
# east-west. The M6 straps are the block's VDD and VSS pins, which the top
# joins from M8 and M9. Each SRAM's M4 supply pins meet the M5 straps that
# cross it.

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SLICE_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(SLICE_M6_WIDTH) -spacing $::env(SLICE_M6_SPACING) \
  -pitch $::env(SLICE_M6_PITCH) -offset $::env(SLICE_M6_OFFSET) -extend_to_boundary
# The M5 pitch leaves the last pair 5 um short of the port edge, where the
# port buffers stand, and their current then ran along the M2 rails alone
# (VSS 1.10% at x = 270.8, are_slice-signoff-8). One more pair stands just
# inside the core's east edge, 0.83 um from it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SLICE_M6_PITCH) -offset 269.22
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grids
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
