# Clock tree settings
# The tree is routed on M5 and M6, whose resistance is far below the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

source $::env(DESIGN_DIR)/../common/sram_clocks.tcl
