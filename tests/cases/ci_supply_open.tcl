# Supply faults after the grid was built: the connection rules are gone and
# one buffer's VSS pin is open, and the index SRAM stands 21 tracks lower,
# still legal as a macro but off the vias that join its supply pins to the
# straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

clear_global_connect
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

set sram [$block findInst u_index_ring.u_ram]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [expr {$y - round(1.008 * $dbu)}]
$sram setPlacementStatus FIRM
