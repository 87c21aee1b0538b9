# Team tools: synthesis (gatesyn), place and route (laypnr), simulation
# (poppy) and equivalence (eqcheck). Everything that names them is here.

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
THREADS := 8

# Synthesis of the slice
$(SLICE_NETLIST): tools/synth_slice.tcl constraints/are_slice.func.sdc $(SLICE_RTL)
	mkdir -p $(SLICE_SYNTH_DIR)
	$(SYNTHESIS) --run-record $(SLICE_SYNTH_DIR)/run.json tools/synth_slice.tcl \
	  $(SLICE_SYNTH_DIR) constraints/are_slice.func.sdc $(SLICE_RTL) \
	  2>&1 | tee $(SLICE_SYNTH_DIR)/synth.log

# Layout flow
# The stock flow runs on the layout tool, with one thread count everywhere
# and a fixed placement seed. Its own settings go into the database at the
# macro step (layout_settings.tcl).
LAYOUT_FLOW_VARS := OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  PNR_SEED=1

LAYOUT_HOOKS := PRE_MACRO_PLACE_TCL=tools/layout_settings.tcl

# Reading a layout database: only the layout tool reads its own .odb
LAYOUT_RUN := $(LAYOUT) -no_splash -threads $(THREADS) -exit

# Failing paths by register, from the layout tool's own report
SLICE_PATHS_REPORT = $(LAYOUT_RUN) tools/failing_paths.tcl

# Clock tree options of the layout tool (CTS_ARGS replaces the stock ones).
# The skew is bounded at 25 ps at both levels rather than spent on timing;
# the slice's leaf clusters are small (20 sinks, 20 um), so that its port
# registers keep their place against the mean arrival at both corners.
SLICE_LAYOUT_VARS := CTS_ARGS="-max_skew 25 -sink_clustering_max_diameter 20 -sink_clustering_size 20"
# The top's tree is built of the slice tree's RVT buffers, so that the two
# scale alike from SS to FF at the slice boundary, on the nets that
# flow/chambeshi_are/clock_trunk.tcl lists, and without the sinks' insertion
# delay, which clock_balance.tcl sets with delay lines after the tree.
TOP_CLOCK_BUFFERS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
  BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
  BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
  BUFx24_ASAP7_75t_R
TOP_LAYOUT_VARS := CTS_ARGS="-max_skew 25 -no_insertion_delay -buf_list {$(TOP_CLOCK_BUFFERS)}"

# The top's own settings of the layout tool, and its clock nets routed first
TOP_LAYOUT_HOOKS := PRE_MACRO_PLACE_TCL=tools/top_layout_settings.tcl \
  PRE_GLOBAL_ROUTE_TCL=tools/clock_routes.tcl

# Settings of the ECO session on the routed slice
ECO_TOOL_SETTINGS := tools/eco_settings.tcl
ECO_MARKER_TOOL := tools/route_markers.tcl
