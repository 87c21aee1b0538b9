# The bad top of region_check_bad.tcl without its 150 M7 buses, which leaves
# 550 wires in the strip beside slice 1, 64% of its tracks
set block [ord::get_db_block]
for {set bus 550} {$bus < 700} {incr bus} {
  odb::dbNet_destroy [$block findNet bus_$bus]
}
