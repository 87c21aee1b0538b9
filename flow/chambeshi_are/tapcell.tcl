# Taps and end caps

source [file join [file dirname [info script]] geometry.tcl]

# The channels between stacked slices are at most 10 um high, so any piece
# of rows lower than that is a channel and is removed. Nothing of the top
# is placed there.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_height 10
