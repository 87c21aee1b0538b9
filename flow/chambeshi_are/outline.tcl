# L-shaped outline, rows and the notch

source [file join [file dirname [info script]] geometry.tcl]

# Die and rows
# Rows fill the whole L first. Tap insertion then cuts them round the slices
# and drops the short pieces left in the channels between stacked slices.
# The rows keep one row clear of the north, south and notch edges, so that
# no rail lies on an edge of the die: the grid would reach past the south and
# north edges, and it clips a rail on an inner edge and leaves that row
# unpowered.
set die_polygon [list \
  0 0 \
  $die_width 0 \
  $die_width $notch_y0 \
  $notch_x0 $notch_y0 \
  $notch_x0 $die_height \
  0 $die_height]
set core_polygon [list \
  0 $core_y0 \
  $die_width $core_y0 \
  $die_width $core_notch_y0 \
  $notch_x0 $core_notch_y0 \
  $notch_x0 $core_y1 \
  0 $core_y1]
initialize_floorplan -site [$site getName] -die_area $die_polygon -core_area $core_polygon

# Tracks
# A new outline drops the tracks that the flow made for the first one.
source $::env(MAKE_TRACKS)

# Notch keep-out
# The die polygon already leaves the notch out. The blockages make sure that
# the placer, the grid and the router, which work on the bounding box, also
# leave it empty on every layer. The obstructions stand 0.1 um back from the
# notch edges, because the pin placer takes an ingest or write-back pin closer
# than that to an obstruction as blocked.
set setback [expr {round(0.1 * $dbu)}]
create_blockage -region [list $notch_x0 $notch_y0 $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [expr {round($notch_x0 * $dbu) + $setback}] [expr {round($notch_y0 * $dbu) + $setback}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Core clock
# clk enters at the notch's inner corner, halfway up the spine, so the top
# and bottom slices are equally far from it. The tree comes in a later pass
# as a trunk from there up and down the middle of the spine on M7, with an
# M6 tap to each slice's clk pin at the middle of its port edge. The top's
# own registers hang off the same trunk and are balanced against the slice's
# insertion delay. Nothing is placed or blocked along that line here.

puts [format "outline: die %.3f x %.3f um, notch from (%.3f, %.3f), slice %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $notch_x0 $notch_y0 $slice_width $slice_height $channel]
