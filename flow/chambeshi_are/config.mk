# Top layout settings, by stage of the flow

export DESIGN_NAME = chambeshi_are
export DESIGN_NICKNAME = chambeshi_are
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export SDC_FREE_TEST_PORTS = 1
export SDC_LAYOUT_MARGINS = 1

# Libraries
# As in the slice, LVT comes first, so flops, clock buffers, taps and fill
# are LVT. Each slice is a hard macro, read from its abstract and from one
# timing view a corner, and merged into the top's GDS from its own.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_GDS = $(SLICE_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# Floorplan
# The flow starts from a plain box; outline.tcl redraws the die as an L from
# the slice's outline.
export DIE_AREA = 0 0 640 640
export CORE_AREA = 0 0 640 640
export FOOTPRINT_TCL = $(DESIGN_DIR)/outline.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# Slices
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/slices.tcl

# Taps
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl

# Power grid
export PDN_TCL = $(DESIGN_DIR)/grid.tcl

# Regions for the port registers
export POST_PDN_TCL = $(DESIGN_DIR)/port_regions.tcl

# Placement
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/fanout_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/release_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl

# Clock tree
# Timing is repaired in the hook after the tree, with the port budgets read
# again from the built tree, as in the slice.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
# Flat timing reads hold inside a block a few ps worse than the block alone
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_rc.tcl

# Global routing
# The slices' port edges hold more pins than tracks (design review T4), so
# global routing ends with about 4% of the die over capacity there, and goes
# on to repair and detailed routing with it rather than stopping.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The stock repair after global routing is replaced by our own, which
# repairs hold against the routes with the delay cells freed.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/grt_repair.tcl
# Hold repair there keeps setup; the hold stage on the routed layout
# (make hold-top) takes the rest
export HOLD_KEEPS_SETUP = 1

# Detailed routing
# Bounded, so that a layout that does not converge ends in time, and what it
# leaves is counted by sign-off's routing and drc checks. On the revised top
# five passes took five minutes and left 42 violations (chambeshi_are-route-20).
export DETAILED_ROUTE_END_ITERATION = 12
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_keep.tcl
# Detailed routing starts only when no region of the spine, the band or the
# east strip carries more global routes than the tracks left to it after
# power, pin access and the router's reserve.
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/region_check.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
