# SRAM placement
# The SRAMs stand at the back of the slice, away from the port edge, all
# turned MY so that their pin edge (M4) faces east, toward the logic and the
# ports. The four block-queue banks form a row flush with the south edge,
# 4.32 um apart, so that each bank's wires have an escape channel and then
# pass the banks to the east on M6 or through the rows above them. The index
# FIFO and the two receive buffers follow eastward, flush with the north and
# south edges in turn, so that at every x a wide channel stays open for the
# block queue's wires to run east past them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap $::env(SLICE_MACRO_GAP)

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macros.tcl: no instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pins sit on the M4 tracks (48 nm), and columns on a 432 nm step, which is
# a multiple of both the site width (54 nm) and the M5 pitch (48 nm).
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc place_sram {inst x edge orient} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [snap $x 0.432]
  if {$edge eq "south"} {
    set y [snap [expr {double([$core yMin]) / $dbu}] 0.048]
  } else {
    set y [expr {floor((double([$core yMax]) / $dbu - $height) / 0.048) * 0.048}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-16s %-2s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
  return [expr {$x + $width}]
}

puts "SRAM placement:"
set x [expr {double([$core xMin]) / $dbu}]
foreach bank [macros_of $block fakeram_256x128] {
  set x [expr {[place_sram $bank $x south MY] + $gap}]
}
foreach index_ram [macros_of $block fakeram7_256x32] {
  set x [expr {[place_sram $index_ram $x north MY] + $gap}]
}
set edges {south north}
foreach result_ram [macros_of $block fakeram7_64x256] {
  set x [expr {[place_sram $result_ram $x [lindex $edges 0] MY] + $gap}]
  set edges [lreverse $edges]
}
