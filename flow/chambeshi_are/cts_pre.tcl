# Clock tree settings
# As in the slice, the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Trunk and taps
source [file join $::env(DESIGN_DIR) clock_trunk.tcl]
