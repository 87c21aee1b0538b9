# Four SRAMs moved after the grid was built: one turned a quarter, one onto
# its neighbour, one past the top of the core and one half a site and half a
# track off its place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move_sram {name dx dy {orient ""}} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  if {$orient ne ""} {
    $inst setOrient $orient
  }
  $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
  $inst setPlacementStatus FIRM
}

move_sram u_index_ring.u_ram 0 0 R90
move_sram {u_block_queue.g_part[1].u_ram} -5.184 0
move_sram {u_receive_buffer.g_part[1].u_ram} 0 0.96
move_sram {u_block_queue.g_part[3].u_ram} 0.027 0.024
