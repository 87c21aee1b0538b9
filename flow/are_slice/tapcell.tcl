# Taps and end caps
# Rows are cut round every SRAM by its halo. A row piece shorter than 14 um
# would get no tap, so it goes.
tapcell \
  -distance $::env(SLICE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(SLICE_MACRO_HALO_X) \
  -halo_width_y $::env(SLICE_MACRO_HALO_Y) \
  -row_min_width 14
