# The bad top of region_check_bad.tcl without its 150 last M7 buses, which
# leaves 800 wires in the strip beside slice 1, 93% of its tracks
set block [ord::get_db_block]
for {set bus 800} {$bus < 950} {incr bus} {
  odb::dbNet_destroy [$block findNet bus_$bus]
}
