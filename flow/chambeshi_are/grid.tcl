# Power grid
# Standard cells take their rails on M1 and M2 and M5 straps. The slices
# bring VDD and VSS up on M6, and M7 straps drawn for each slice join them
# to the top's M8. M8 runs east to west and M9 north to south under the
# C4 bumps, which stand 50 um apart for each rail, on every fifth M9 pitch.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the upper mesh
# M6 and M7 stay free of straps over the spine, the band and the strip,
# because the buses to the slices' port edges need them. M5 reaches M8 by
# stacked vias of at most seven cuts a column, so that the M6 and M7 pieces
# of a stack stay under the 640 nm that M6.W.2 allows and V7 never stands
# beyond the M7 piece.
#
# M8 and M9 carry four straps a pitch, two of each rail. The deck wants 1 um
# between wide M8 or M9 straps, and a second stripe on a layer of the same
# grid is dropped, so each layer is one stripe with four nets. On M9 the
# first VDD strap of each pitch carries the bumps, which keep their columns.
# On M8 every pin of a slice lies within 1.85 um of a strap of its own rail,
# whatever the slice's height on the die.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch 10.8 -offset 2.43 \
  -nets {VSS VDD VSS VDD}
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 10.0 -offset 11.7 \
  -nets {VDD VDD VSS VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Sign-off feeds a slice's current into each M6 pin at its two ends and at
# the slice's centre, so a VDD and a VSS strap of M7 stand side by side at
# each of these three places. Between them M7 keeps one strap a rail every
# 10.8 um, except over the last 15 um before the port edge, where the port
# wires turn. A grid is drawn for each orientation, so that this gap lies
# at the port edge of both stacks.
#
# The straps end at the outer pins. Drawn to the slice's edge, they reached
# the M8 strap across the top edge of slice 6, on which the band's M5 stacks
# land too, and the two via arrays overlapped (V7.S.1-2-3).
foreach {orientation offset first} {R0 2.7 POWER MY 15.714 GROUND} {
  set grid slices_$orientation
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells are_slice \
    -orient $orientation -starts_with POWER -grid_over_pg_pins

  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.096 -pitch 135.515 -offset 0.272
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 10.8 -offset $offset \
    -starts_with $first -number_of_straps 24

  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
}
