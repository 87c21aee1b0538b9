# Top at route-10's outline whose only global routes are 950 buses down the
# strip beside slice 1's port edge, where 858 tracks are left after power,
# pin access and reserve
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [file join [file dirname [info script]] region_check_slice.lef]
read_def [file join [file dirname [info script]] region_check_top.def]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gcell 570
set first_column 478
set columns 43
set bus 0
foreach layer_name {M3 M5 M7} count {350 400 200} {
  set layer [$tech findLayer $layer_name]
  for {set i 0} {$i < $count} {incr i} {
    set net [odb::dbNet_create $block bus_$bus]
    set x [expr {($first_column + $bus % $columns) * $gcell}]
    set box [odb::new_Rect $x [expr {740 * $gcell}] [expr {$x + $gcell}] [expr {880 * $gcell}]]
    odb::dbGuide_create $net $layer $layer $box 0
    incr bus
  }
}
