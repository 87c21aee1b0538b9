# Clock tree settings
# As in the slice, the tree is routed on M5 and above. The slices' clock
# pins are sinks whose insertion delay comes from their timing views, so the
# top's registers are balanced against the slices' own trees.
set_wire_rc -clock -layer M5
