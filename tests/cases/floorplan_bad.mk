# Flow settings of a bad slice floorplan, for the floorplan check's self-test
export SLICE_UTILIZATION = 52
export SLICE_CORE_MARGIN = 1.08
export SLICE_MACRO_HALO_X = 4.32
export SLICE_MACRO_HALO_Y = 2.16
export SLICE_SCAN_CHAINS = 2
export MAX_ROUTING_LAYER = M7
