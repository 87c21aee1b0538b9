# Slice outline from the synthesized area
# The core height is fixed by the stack of slices at the top, and its width
# is whatever brings cells, taps and SRAMs to the target utilization. Each
# flop counts at the area of the scan flop that replaces it after the
# floorplan, so that the target holds for the netlist that is placed.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[$master getLib] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]

# Taps stand twice the tap distance apart in each row (alternate rows are
# offset by one distance), with an end cap at each end of a row
set rows $::env(SLICE_CORE_ROWS)
set height [expr {$rows * $row_height}]
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set tap_pitch [expr {2.0 * $::env(SLICE_TAP_DISTANCE)}]
set needed [expr {($cell_area + 2 * $rows * $tap_area) / ($utilization * $height - $rows * $tap_area / $tap_pitch)}]

# The outline was frozen at the RTL freeze, and the slice's locked limits
# hold its die to that area. The width is kept, and the netlist must fill
# it to within half a point of the target.
set width $::env(SLICE_CORE_WIDTH)
set taps [expr {$rows * (2 + $width / $tap_pitch) * $tap_area}]
set filled [expr {100.0 * ($cell_area + $taps) / ($width * $height)}]
puts [format "Slice outline: %.3f um of core width needed at %s%%, %.3f kept, %.2f%% filled" \
  $needed $::env(SLICE_UTILIZATION) $width $filled]
if {abs($filled - $::env(SLICE_UTILIZATION)) > 0.5} {
  error [format "outline.tcl: the netlist fills %.2f%% of the frozen core, not %s%% within 0.5" \
    $filled $::env(SLICE_UTILIZATION)]
}

set margin $::env(SLICE_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "Slice outline: %.1f um2 of cells and SRAMs with scan flops, core %.3f x %.3f um, die %s" \
  $cell_area $width $height $::env(DIE_AREA)]
