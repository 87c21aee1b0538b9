# Power grid
# Standard cells take their rails on M1 and M2 and M5 straps. The slices
# bring VDD and VSS up on M6, and M7 straps over each slice join them to the
# top's M8. M8 runs east to west and M9 north to south under the C4 bumps,
# which stand 50 um apart for each rail, on every fifth M9 strap of the rail.
#
# Sign-off reads M8 and M9 at 0.4 ohm a square, as thin as M7. With one M9
# strap of 1.6 um a rail every 50 um, the current of each bump ran 25 um
# along one strap, and the drop reached 3.88% against 2%
# (chambeshi_are-signoff-2). M9 now has a strap of each rail every 10 um and
# M8 one every 10.8 um, both 2 um wide, the widest the rules allow
# (M8.W.5, M9.W.5), so the two layers spread each bump's current as a mesh.
# The denser M9 touches nothing below M8, and M8 keeps its pitch, so the
# stacks from M5 through the routed M6 and M7 stay where they were.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the upper mesh
# M6 and M7 stay free of straps over the spine, the band and the strip,
# because the buses to the slices' port edges need them. M5 reaches M8 by
# stacked vias. The cut pitches keep V5 to V7 at 46 nm and V8 at 74 nm.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 10.0 -offset 11.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells are_slice \
  -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078
