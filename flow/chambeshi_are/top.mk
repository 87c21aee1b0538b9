# Top level: synthesis with the slices as black boxes, floorplan, placement,
# timing at placement and a picture. Included by the Makefile after
# tools/tools.mk.

TOP_BUILD ?= build/topflow
TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_OWN_RTL := $(filter-out rtl/are_slice.sv rtl/are_slice_%.sv rtl/are_unit%.sv rtl/are_%_ram.sv,$(TOP_RTL))
TOP_SDC ?= constraints/chambeshi_are.func.sdc
TOP_SHIFT_SDC ?= constraints/chambeshi_are.shift.sdc
TOP_SYNTH_DIR ?= $(TOP_BUILD)/synth
TOP_NETLIST ?= $(TOP_SYNTH_DIR)/chambeshi_are.v
TOP_THREADS := 6

# Slice views
# The top reads the slice as an abstract and a timing view a corner, written
# from the slice's latest layout database, with its extracted parasitics once
# it is routed. Each corner is written in a session of its own.
SLICE_RESULTS ?= build/flow/are_slice/results/asap7/are_slice/base
SLICE_DB ?= $(lastword $(wildcard $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/6_final.odb))
SLICE_SPEF ?= $(if $(findstring 6_final,$(SLICE_DB)),$(SLICE_RESULTS)/6_final.spef)
SLICE_SDC ?= constraints/are_slice.func.sdc
SLICE_VIEWS ?= build/flow/are_slice
SLICE_LEF ?= $(SLICE_VIEWS)/are_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/are_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/are_slice_fast.lib
SLICE_TYPICAL_LIB ?= $(SLICE_VIEWS)/are_slice_typ.lib

TOP_LAYOUT_RUN = $(LAYOUT) -no_splash -threads $(TOP_THREADS) -exit

$(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_TYPICAL_LIB) &: $(SLICE_DB) flow/chambeshi_are/slice_views.tcl
	test -n "$(SLICE_DB)" || { echo "no slice layout database in $(SLICE_RESULTS)"; exit 1; }
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
	  lib=$(SLICE_VIEWS)/are_slice_$$corner.lib; [ $$corner = typical ] && lib=$(SLICE_TYPICAL_LIB); \
	  SLICE_DB=$(SLICE_DB) SLICE_SPEF=$(SLICE_SPEF) SLICE_SDC=$(SLICE_SDC) SLICE_LEF=$(SLICE_LEF) \
	  SLICE_CORNER=$$corner SLICE_LIB=$$lib \
	  $(TOP_LAYOUT_RUN) flow/chambeshi_are/slice_views.tcl \
	  > $(SLICE_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: slice-views-top
slice-views-top: $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_TYPICAL_LIB)

# Synthesis
# The recipe names the synthesis tool, so it stands in tools/.
include tools/top_flow.mk

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# Layout through the stock flow
TOP_RESULTS = $(CURDIR)/$(TOP_BUILD)/results/asap7/chambeshi_are/base
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/chambeshi_are/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  $(LAYOUT_FLOW_VARS) $(TOP_LAYOUT_VARS) $(TOP_LAYOUT_HOOKS) NUM_CORES=$(TOP_THREADS) \
  $(if $(DONT_USE),DONT_USE_CELLS="$(DONT_USE)") \
  TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) TOP_SDC=$(CURDIR)/$(TOP_SDC) \
  SLICE_LEF=$(CURDIR)/$(SLICE_LEF) SLICE_GDS=$(CURDIR)/$(SLICE_VIEWS)/final.gds \
  SLICE_SLOW_LIB=$(CURDIR)/$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(CURDIR)/$(SLICE_FAST_LIB)

# The stock flow would copy the netlist again, and so redo every stage, on
# each call. It starts afresh only when synthesis has written a new netlist.
TOP_COPIED := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
define top_flow
	if [ -f $(TOP_RESULTS)/1_2_yosys.v ] && [ $(TOP_NETLIST) -nt $(TOP_RESULTS)/1_2_yosys.v ]; then \
	  rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects; fi
	keep=""; if [ -f $(TOP_RESULTS)/1_2_yosys.v ]; then keep="$(foreach file,$(TOP_COPIED),-o $(file))"; fi; \
	  $(TOP_FLOW) $$keep $(1)
endef

.PHONY: floorplan-top
floorplan-top: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)
	$(call top_flow,floorplan)
	LAYOUT_DB=$(TOP_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(TOP_RESULTS)/2_floorplan.def \
	  $(TOP_LAYOUT_RUN) flow/chambeshi_are/write_def.tcl

.PHONY: place-top
place-top: floorplan-top
	$(call top_flow,place)
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$(TOP_RESULTS)/3_place.def \
	  $(TOP_LAYOUT_RUN) flow/chambeshi_are/write_def.tcl

# Clock tree, routing and the final database
.PHONY: cts-top final-top
cts-top: place-top
	$(call top_flow,cts)

# While detailed routing leaves open nets, the stock route step stops after
# the hook has written its database, and the final report stops at its
# extraction after the final database is written. Each of these two steps
# may fail only so, and the GDS is then merged from the final database.
final-top: cts-top
	rm -f $(TOP_RESULTS)/6_final.pre_eco.odb
	$(call top_flow,route) || test -f $(TOP_RESULTS)/5_2_route.odb
	$(call top_flow,finish) || test -f $(TOP_RESULTS)/6_final.odb
	test -f $(TOP_RESULTS)/6_final.gds || $(TOP_FLOW) do-gds
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_BUILD)/final.def \
	  $(TOP_LAYOUT_RUN) flow/chambeshi_are/write_def.tcl
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

# ECO on the routed top
# As on the slice (eco-slice in the Makefile): sign-off's extraction of the
# routed top, from a run with its slack check into TOP_PRE_ECO, drives the
# threshold swaps of flow/common/eco_vt_swap.tcl. At the top any
# combinational cell on a failing path may be swapped, with the slices'
# views read beside the cells. The swapped database replaces 6_final, and
# its DEF and GDS are written again. TOP_PRE_ECO_REUSE=1 takes the
# extraction already in TOP_PRE_ECO, from a sign-off run of the same routed
# database, instead of running the slack check again.
TOP_PRE_ECO ?= build/signoff/$(notdir $(TOP_BUILD))_pre_eco
TOP_PRE_ECO_REUSE ?= 0
TOP_ECO_SETUP_MARGIN := 10

.PHONY: eco-top
eco-top:
	if [ "$(TOP_PRE_ECO_REUSE)" != 1 ] || [ ! -f $(TOP_PRE_ECO)/parasitics/SS.spef ]; then \
	  signoff run signoff/chambeshi_are.toml -D work=$(TOP_BUILD) --only slack --out $(TOP_PRE_ECO) -j 4 \
	    > $(TOP_BUILD)/pre_eco_slack.log 2>&1; tail -3 $(TOP_BUILD)/pre_eco_slack.log; fi
	test -f $(TOP_PRE_ECO)/parasitics/SS.spef && test -f $(TOP_PRE_ECO)/parasitics/FF.spef
	test -f $(TOP_RESULTS)/6_final.pre_eco.odb || cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.pre_eco.odb
	ECO_DB=$(TOP_RESULTS)/6_final.pre_eco.odb ECO_DB_OUT=$(TOP_RESULTS)/6_final.odb \
	  ECO_SDC=$(TOP_SDC) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) \
	  ECO_SPEF_SS=$(TOP_PRE_ECO)/parasitics/SS.spef ECO_SPEF_FF=$(TOP_PRE_ECO)/parasitics/FF.spef \
	  ECO_SWAP_LOGIC=1 ECO_SLOW_LIBS=$(SLICE_SLOW_LIB) ECO_FAST_LIBS=$(SLICE_FAST_LIB) \
	  $(TOP_LAYOUT_RUN) flow/common/eco_vt_swap.tcl > $(TOP_BUILD)/eco.log 2>&1 || { tail -20 $(TOP_BUILD)/eco.log; exit 1; }
	grep '^ECO: [0-9]* cells swapped' $(TOP_BUILD)/eco.log
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_RESULTS)/6_final.def \
	  $(TOP_LAYOUT_RUN) flow/chambeshi_are/write_def.tcl
	$(TOP_FLOW) do-gds > $(TOP_BUILD)/gds_eco.log 2>&1
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

# Slew ECO on the routed top
# After the threshold ECO, the loads over the slew limit on wires that
# detailed routing made longer than their global routes are mended by
# flow/common/eco_electrical.tcl on eco-top's extraction. Its input is kept
# as 6_final.pre_electrical.odb, and a checksum tells a second run that
# 6_final is its own output. The hold ECO runs after it and writes the DEF
# and GDS. On route-11 its rerouting raised the slew misses from 24 to 35
# pins (chambeshi_are-electrical-1); on route-24 it mended both, and one
# buffer that it added missed again at sign-off (chambeshi_are-signoff-16).
# Its nets and the hold stage's are routed in 12 passes: with 3, route-24's
# two stages left 37 and 21 violations and LVS found 11 shorts; with 12
# (route-25) routing ends where the full route did.
TOP_ELECTRICAL_ROUTE_ITERATIONS := 12

.PHONY: electrical-top
electrical-top:
	test -f $(TOP_PRE_ECO)/parasitics/SS.spef && test -f $(TOP_PRE_ECO)/parasitics/FF.spef
	sha1sum --status -c $(TOP_RESULTS)/6_final.electrical.sha1 2>/dev/null || \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.pre_electrical.odb
	ECO_DB=$(TOP_RESULTS)/6_final.pre_electrical.odb ECO_DB_OUT=$(TOP_RESULTS)/6_final.odb \
	  ECO_SDC=$(TOP_SDC) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) \
	  ECO_ROUTE_ITERATIONS=$(TOP_ELECTRICAL_ROUTE_ITERATIONS) \
	  ECO_SPEF_SS=$(TOP_PRE_ECO)/parasitics/SS.spef ECO_SPEF_FF=$(TOP_PRE_ECO)/parasitics/FF.spef \
	  ECO_SLOW_LIBS=$(SLICE_SLOW_LIB) ECO_FAST_LIBS=$(SLICE_FAST_LIB) \
	  $(TOP_LAYOUT_RUN) flow/common/eco_electrical.tcl > $(TOP_BUILD)/electrical.log 2>&1 || { tail -20 $(TOP_BUILD)/electrical.log; exit 1; }
	grep '^Electrical ECO: ' $(TOP_BUILD)/electrical.log | tail -3
	sha1sum $(TOP_RESULTS)/6_final.odb > $(TOP_RESULTS)/6_final.electrical.sha1

# Hold ECO on the routed top
# After the threshold ECO, the hold misses left at SS and FF are mended with
# delay cells by flow/common/eco_hold.tcl, timed on the extraction that
# eco-top's slack check wrote into TOP_PRE_ECO (the threshold swaps move no
# wire, so it still fits). New cells are placed with every other cell
# locked, and only their nets are routed again. The mended database
# replaces 6_final and its input is kept as 6_final.pre_hold.odb; knots-top
# writes the DEF and GDS after it. A checksum of the database this step
# wrote tells a second run that 6_final is its own output and not a new
# layout.
TOP_HOLD_MARGIN := 5
TOP_HOLD_ROUTE_ITERATIONS := 12

.PHONY: hold-top
hold-top:
	test -f $(TOP_PRE_ECO)/parasitics/SS.spef && test -f $(TOP_PRE_ECO)/parasitics/FF.spef
	sha1sum --status -c $(TOP_RESULTS)/6_final.hold.sha1 2>/dev/null || \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.pre_hold.odb
	ECO_DB=$(TOP_RESULTS)/6_final.pre_hold.odb ECO_DB_OUT=$(TOP_RESULTS)/6_final.odb \
	  ECO_SDC=$(TOP_SDC) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) \
	  ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_ROUTE_ITERATIONS=$(TOP_HOLD_ROUTE_ITERATIONS) \
	  ECO_SPEF_SS=$(TOP_PRE_ECO)/parasitics/SS.spef ECO_SPEF_FF=$(TOP_PRE_ECO)/parasitics/FF.spef \
	  ECO_SLOW_LIBS=$(SLICE_SLOW_LIB) ECO_FAST_LIBS=$(SLICE_FAST_LIB) \
	  $(TOP_LAYOUT_RUN) flow/common/eco_hold.tcl > $(TOP_BUILD)/hold.log 2>&1 || { tail -20 $(TOP_BUILD)/hold.log; exit 1; }
	grep '^Hold ECO: [0-9]* cells inserted' $(TOP_BUILD)/hold.log
	sha1sum $(TOP_RESULTS)/6_final.odb > $(TOP_RESULTS)/6_final.hold.sha1

# Second pass on the mended top
# The slew ECO's new buffers and the hold stage's cells get their first
# extracted wires only at sign-off, and the clock balance stage's lines
# were aimed with estimated wires. A slack check of the mended top into
# TOP_POST_ECO gives the extraction for a second round of four sessions,
# each on the last one's database: the slew ECO again (threshold swaps
# first, then buffers with no margin), the port skew ECO
# (flow/common/eco_port_skew.tcl: leaf clock buffers above the latest port
# registers to SLVT until the spread lies within TOP_PORT_SKEW_AIM ps of
# the mean, against sign-off's 5% of the period, 44.4 ps), threshold swaps
# that give the capture registers' setup back, and the hold stage, which
# here first takes out delay cells of the layout's hold repair on paths
# that still miss setup where hold meets without them (ECO_RELEASE): on
# route-27 five such cells stood after the ingest_req_ready input buffer
# with 48 ps of hold to spare at FF, and its 15 setup misses to the
# scheduler (-26.7 ps at SS) had no cell left to swap. Its
# input is kept as 6_final.pre_trim.odb; a checksum tells a second run that
# 6_final is its own output or the knot stage's after it, and the run then
# starts again from 6_final.pre_trim.odb. A last session runs the hold
# stage in scan shift mode, where clk and hclk share the tester clock and
# the paths between them have hold: on route-27 u_control.acknowledge into
# the AHB side's acknowledge synchronizer missed it by 6.6 ps at FF, which
# the functional sessions do not time. TOP_POST_ECO_REUSE=1 takes the extraction
# already in TOP_POST_ECO, from a sign-off run of the same database.
# Sign-off reads the build's final.def, which the stages before write only
# at the end of routing, so the slack run is given a DEF of 6_final first.
TOP_POST_ECO ?= build/signoff/$(notdir $(TOP_BUILD))_post_eco
TOP_POST_ECO_REUSE ?= 0
TOP_PORT_SKEW_AIM := 38
# The same session holds the spread over all the top's registers within
# TOP_CORE_SKEW_AIM ps at SS, against the specification's 100 ps of core
# skew across the hierarchy, by slowing the lines above the earliest
TOP_CORE_SKEW_AIM := 95
# The second slew pass first tries each failing net's driver at a faster
# threshold, which moves no wire, and mends only the pins still over the
# limit: each net that it routes again in the spine beside slice 1 risks a
# knot. On route-25 a margin of 20% took 7 nets and left 10 shorts that the
# knot stage did not mend in two rounds, and no margin 3 nets and 14 shorts;
# its one failing net met the limit with its driver at LVT.
TOP_TRIM_SLEW_MARGIN := 0
TOP_TRIM_SESSION = ECO_SDC=$(TOP_SDC) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) \
  ECO_SPEF_SS=$(TOP_POST_ECO)/parasitics/SS.spef ECO_SPEF_FF=$(TOP_POST_ECO)/parasitics/FF.spef \
  ECO_SLOW_LIBS=$(SLICE_SLOW_LIB) ECO_FAST_LIBS=$(SLICE_FAST_LIB)

.PHONY: trim-top
trim-top:
	if [ "$(TOP_POST_ECO_REUSE)" != 1 ] || [ ! -f $(TOP_POST_ECO)/parasitics/SS.spef ]; then \
	  LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_BUILD)/final.def \
	    $(TOP_LAYOUT_RUN) flow/chambeshi_are/write_def.tcl > $(TOP_BUILD)/trim_def.log 2>&1 || { tail -20 $(TOP_BUILD)/trim_def.log; exit 1; }; \
	  signoff run signoff/chambeshi_are.toml -D work=$(TOP_BUILD) --only slack --out $(TOP_POST_ECO) -j 4 \
	    > $(TOP_BUILD)/post_eco_slack.log 2>&1; tail -3 $(TOP_BUILD)/post_eco_slack.log; fi
	test -f $(TOP_POST_ECO)/parasitics/SS.spef && test -f $(TOP_POST_ECO)/parasitics/FF.spef
	sha1sum --status -c $(TOP_RESULTS)/6_final.trim.sha1 2>/dev/null || \
	  sha1sum --status -c $(TOP_RESULTS)/6_final.knots.sha1 2>/dev/null || \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.pre_trim.odb
	ECO_DB=$(TOP_RESULTS)/6_final.pre_trim.odb ECO_DB_OUT=$(TOP_RESULTS)/6_trim_1.odb $(TOP_TRIM_SESSION) \
	  ECO_ROUTE_ITERATIONS=$(TOP_ELECTRICAL_ROUTE_ITERATIONS) ECO_SLEW_MARGIN=$(TOP_TRIM_SLEW_MARGIN) ECO_SLEW_SWAP_FIRST=1 \
	  $(TOP_LAYOUT_RUN) flow/common/eco_electrical.tcl > $(TOP_BUILD)/trim_electrical.log 2>&1 || { tail -20 $(TOP_BUILD)/trim_electrical.log; exit 1; }
	grep '^Electrical ECO: ' $(TOP_BUILD)/trim_electrical.log | tail -2
	ECO_DB=$(TOP_RESULTS)/6_trim_1.odb ECO_DB_OUT=$(TOP_RESULTS)/6_trim_2.odb $(TOP_TRIM_SESSION) \
	  ECO_PORT_CLOCK=clk ECO_PORT_SKEW_AIM=$(TOP_PORT_SKEW_AIM) ECO_CORE_SKEW_AIM=$(TOP_CORE_SKEW_AIM) ECO_PORT_SKEW_SKIP="scan_* test_mode" \
	  $(TOP_LAYOUT_RUN) flow/common/eco_port_skew.tcl > $(TOP_BUILD)/trim_port_skew.log 2>&1 || { tail -20 $(TOP_BUILD)/trim_port_skew.log; exit 1; }
	grep '^Port skew ECO: ' $(TOP_BUILD)/trim_port_skew.log | tail -1
	ECO_DB=$(TOP_RESULTS)/6_trim_2.odb ECO_DB_OUT=$(TOP_RESULTS)/6_trim_3.odb $(TOP_TRIM_SESSION) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SWAP_LOGIC=1 \
	  $(TOP_LAYOUT_RUN) flow/common/eco_vt_swap.tcl > $(TOP_BUILD)/trim_eco.log 2>&1 || { tail -20 $(TOP_BUILD)/trim_eco.log; exit 1; }
	grep '^ECO: [0-9]* cells swapped' $(TOP_BUILD)/trim_eco.log
	ECO_DB=$(TOP_RESULTS)/6_trim_3.odb ECO_DB_OUT=$(TOP_RESULTS)/6_trim_4.odb $(TOP_TRIM_SESSION) \
	  ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_RELEASE=1 \
	  ECO_ROUTE_ITERATIONS=$(TOP_HOLD_ROUTE_ITERATIONS) \
	  $(TOP_LAYOUT_RUN) flow/common/eco_hold.tcl > $(TOP_BUILD)/trim_hold.log 2>&1 || { tail -20 $(TOP_BUILD)/trim_hold.log; exit 1; }
	grep '^Hold ECO: [0-9]* \(delay cells taken out\|cells inserted\)' $(TOP_BUILD)/trim_hold.log
	ECO_DB=$(TOP_RESULTS)/6_trim_4.odb ECO_DB_OUT=$(TOP_RESULTS)/6_final.odb $(TOP_TRIM_SESSION) ECO_SDC=$(TOP_SHIFT_SDC) \
	  ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_ROUTE_ITERATIONS=$(TOP_HOLD_ROUTE_ITERATIONS) \
	  $(TOP_LAYOUT_RUN) flow/common/eco_hold.tcl > $(TOP_BUILD)/trim_hold_shift.log 2>&1 || { tail -20 $(TOP_BUILD)/trim_hold_shift.log; exit 1; }
	grep '^Hold ECO: [0-9]* cells inserted' $(TOP_BUILD)/trim_hold_shift.log
	sha1sum $(TOP_RESULTS)/6_final.odb > $(TOP_RESULTS)/6_final.trim.sha1

# Knot ECO on the routed top
# The last shorts between wires that detailed routing leaves in the spine
# beside slice 1 are routed anew, net by net, by flow/common/eco_knots.tcl:
# the wires of each net that a router marker names are taken away and
# routed again in up to 64 passes, a new seed each round, with no cell
# moved. On route-25 the two shorts that 12 passes of the hold stage left
# routed clean so in one round at four threads; the stage keeps that count,
# since the router's result depends on it. The stage's input is kept as
# 6_final.pre_knots.odb, a checksum tells a second run that 6_final is its
# own output, and it writes the DEF and GDS of the finished top.
TOP_KNOT_ROUTE_ITERATIONS := 64
TOP_KNOT_THREADS := 4

.PHONY: knots-top
knots-top:
	sha1sum --status -c $(TOP_RESULTS)/6_final.knots.sha1 2>/dev/null || \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.pre_knots.odb
	ECO_DB=$(TOP_RESULTS)/6_final.pre_knots.odb ECO_DB_OUT=$(TOP_RESULTS)/6_final.odb \
	  ECO_ROUTE_ITERATIONS=$(TOP_KNOT_ROUTE_ITERATIONS) ECO_MARKER_TOOL=$(ECO_MARKER_TOOL) \
	  ECO_REPORTS=$(TOP_BUILD)/knots \
	  $(LAYOUT) -no_splash -threads $(TOP_KNOT_THREADS) -exit flow/common/eco_knots.tcl > $(TOP_BUILD)/knots.log 2>&1 || { tail -20 $(TOP_BUILD)/knots.log; exit 1; }
	grep '^Knot ECO: ' $(TOP_BUILD)/knots.log | tail -1
	sha1sum $(TOP_RESULTS)/6_final.odb > $(TOP_RESULTS)/6_final.knots.sha1
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_RESULTS)/6_final.def \
	  $(TOP_LAYOUT_RUN) flow/chambeshi_are/write_def.tcl
	$(TOP_FLOW) do-gds > $(TOP_BUILD)/gds_knots.log 2>&1
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

# Timing at placement, slow corner
.PHONY: timing-top
timing-top:
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_SDC) SLICE_LIB=$(SLICE_SLOW_LIB) \
	  TOP_REPORTS=$(TOP_BUILD)/timing $(TOP_LAYOUT_RUN) flow/chambeshi_are/timing.tcl \
	  2>&1 | tee $(TOP_BUILD)/timing.log

# Picture of the placed top
runs/chambeshi_are_placed.png: flow/chambeshi_are/picture.tcl $(TOP_RESULTS)/3_place.def
	TOP_DEF=$(TOP_RESULTS)/3_place.def SLICE_LEF=$(SLICE_LEF) PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/chambeshi_are/picture.tcl

# Picture of the routed top
runs/chambeshi_are_routed.png: flow/chambeshi_are/picture.tcl $(TOP_BUILD)/final.def
	TOP_DEF=$(TOP_BUILD)/final.def SLICE_LEF=$(SLICE_LEF) PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/chambeshi_are/picture.tcl

# The open nets of the routed top taken through the router again, on
# 5_2_route.odb (tried on chambeshi_are-route-5; final-top does not run it)
.PHONY: reroute-top
reroute-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chambeshi_are/reroute_opens.tcl
