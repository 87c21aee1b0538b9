# Sizes of the top level, derived from the slice outline

proc round_nm {value} {
  expr {round($value * 1000.0) / 1000.0}
}

proc ceil_to {value grid} {
  round_nm [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Slice outline
set slice_master [[ord::get_db] findMaster are_slice]
if {$slice_master == "NULL"} {
  error "no LEF view of are_slice is loaded"
}
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Port edge of the slice in its own frame
set port_x_sum 0.0
set port_count 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] != "SIGNAL"} {
    continue
  }
  set port_x_sum [expr {$port_x_sum + [[$mterm getBBox] xCenter] / double($dbu)}]
  incr port_count
}
set slice_ports_east [expr {$port_x_sum / $port_count > $slice_width / 2.0}]

# Stacks
# Slices step by a multiple of 0.192 um, the common multiple of the M4 and M6
# pitches, so that the port pins of every copy lie on the top's tracks. The
# lowest slices stand one row up, inside the rows' outline.
set stack_grid 0.192
set stack_base [ceil_to $row_height $stack_grid]
set min_channel 2.0
set slice_pitch [ceil_to [expr {$slice_height + $min_channel}] $stack_grid]
set channel [round_nm [expr {$slice_pitch - $slice_height}]]
if {$channel > 10.0} {
  error "channel between slices is $channel um, over 10 um"
}
set west_stack_count 6
set east_stack_count 2

# Bands
set halo 1.08
set spine_width 140.0
set strip_width 70.0
set spine_x0 [ceil_to $slice_width $site_width]
set spine_x1 [ceil_to [expr {$spine_x0 + $spine_width}] $site_width]
set strip_x0 [ceil_to [expr {$spine_x1 + $slice_width}] $site_width]
set die_width [ceil_to [expr {$strip_x0 + $strip_width}] $site_width]
set west_stack_top [round_nm [expr {$stack_base + ($west_stack_count - 1) * $slice_pitch + $slice_height}]]
set east_stack_top [round_nm [expr {$stack_base + ($east_stack_count - 1) * $slice_pitch + $slice_height}]]
set die_height [ceil_to [expr {$west_stack_top + $row_height}] $row_height]

# Notch
# The north-east quarter belongs to the NIC's PCIe controller and DMA engine.
set notch_x0 $spine_x1
set notch_y0 [ceil_to [expr {$die_height / 2.0}] $row_height]

# Band over the east stack, up to the notch
set band_x0 $spine_x1
set band_x1 $die_width
set band_y0 $east_stack_top
set band_y1 $notch_y0

# Rows, one row in from the north, south and notch edges
set core_y0 $row_height
set core_y1 [round_nm [expr {$die_height - $row_height}]]
set core_notch_y0 [round_nm [expr {$notch_y0 - $row_height}]]
