# The transmit ring's box is freed after global placement
# The box gathers the ring's entries, skid register and read logic into the
# spine's foot for global placement (spine_regions.tcl). A box keeps every
# cell that is not its member out, so kept, it would push the repair and
# hold buffers of the ring's own nets out to its edges, where they stood in
# a wall in chambeshi_are-route-15. Freed, those buffers stand beside their
# loads; the ring's cells keep their places, up to legalization.
set block [ord::get_db_block]
set group [$block findGroup stage_tx_ring]
if {$group eq "NULL"} {
  error "release_rings.tcl: no group stage_tx_ring"
}
set region [$group getRegion]
set members [llength [$group getInsts]]
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "Ring release: the transmit ring's $members cells leave their box"
