# Slice layout settings, by stage of the flow

export DESIGN_NAME = are_slice
export DESIGN_NICKNAME = are_slice
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = constraints/are_slice.func.sdc
export SDC_FREE_TEST_PORTS = 1

# Libraries
# LVT is the first threshold, so clock buffers, ties, taps and fill are LVT.
# The SRAMs have one typical view, used at both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
SRAM_MASTERS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core is 372 rows high (100.44 um) and 270.054 um wide, the outline of
# the RTL freeze (52% of the cells, taps and SRAMs synthesized then);
# outline.tcl checks that the netlist still fills it to 52%.
export SLICE_UTILIZATION = 52
export SLICE_CORE_WIDTH = 270.054
export SLICE_CORE_ROWS = 372
export SLICE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# No repair on wire-load models at the floorplan: its threshold swaps would
# stand until placement. The netlist's buffers go here; timed placement and
# repair buffer anew.
export REMOVE_ABC_BUFFERS = 1

# Macros
# Rows stop 4.32 um east and west of each SRAM, which leaves its pins an
# escape channel free of cells, and 2.16 um north and south. Neighbouring
# SRAMs stand 4.32 um apart.
export SLICE_MACRO_GAP = 4.32
export SLICE_MACRO_HALO_X = 4.32
export SLICE_MACRO_HALO_Y = 2.16
export MACRO_PLACE_HALO = 4.32 2.16
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl

# Taps
export SLICE_TAP_DISTANCE = 20
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl

# Power grid
export SLICE_M5_PITCH = 5.4
export SLICE_M6_PITCH = 10.8
export SLICE_M6_WIDTH = 0.288
export SLICE_M6_SPACING = 0.096
export SLICE_M6_OFFSET = 2.7
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export SLICE_SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl

# Clock tree
# Timing is repaired in the hook after the tree, with the port budgets read
# again from the built tree. The SDC's path goes under a name of our own,
# since the flow drops SDC_FILE by then. The port registers sit behind clock
# gates as well as on the free tree, and their budgets count from the mean
# arrival, so the skew is bounded at 25 ps rather than spent on timing, and
# leaf clusters stay small, so that the port registers keep their place
# against the mean arrival at both corners (the tree's options are in
# tools/tools.mk). Repair already aims at the sign-off reading, so hold takes
# no margin.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# Global routing
# The stock repair after global routing is replaced by our own, which
# repairs hold against the routes with the delay cells freed.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/grt_repair.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
