# Chambeshi-ARE build
# The tool commands and their options are in tools/tools.mk.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build/flow

# Sources, as the design descriptions list them
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
SLICE_RTL := $(call design_files,designs/are_slice.json)
TOP_RTL := $(call design_files,design.json)

# Slice
SLICE_SYNTH_DIR := $(BUILD)/are_slice/synth
SLICE_NETLIST := $(SLICE_SYNTH_DIR)/are_slice.v
SLICE_WORK := $(BUILD)/are_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/are_slice/base
SLICE_PLACED_DEF := $(SLICE_WORK)/placed.def

# Top
TOP_BUILD ?= $(BUILD)/chambeshi_are
TOP_SYNTH_DIR ?= $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/chambeshi_are.v

include tools/tools.mk
include flow/chambeshi_are/top.mk
include eco/eco.mk
include flow/views.mk

# The platform sets its own list of barred cells, so ours goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin. The HB delay cells, which
# this list bars with the other weak (xp) cells, are freed for hold repair
# alone after the clock tree.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/are_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  SLICE_NETLIST=$(SLICE_NETLIST) DONT_USE_CELLS="$(DONT_USE)" \
  $(LAYOUT_FLOW_VARS) $(SLICE_LAYOUT_VARS) $(LAYOUT_HOOKS)

# Stages written as DEF beside their databases
SLICE_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: synth-slice floorplan-slice place-slice slice-timing slice-route-estimate slice-picture synth-top early test \
  check-floorplan clean-slice

synth-slice: $(SLICE_NETLIST)

# The stock flow would copy the netlist again, and so redo every stage, on
# each call. It does so only when synthesis has written a new netlist; a
# stage is redone by removing its results.
SLICE_COPIED := $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
define slice_flow
	if [ -f $(SLICE_RESULTS)/1_2_yosys.v ] && [ $(SLICE_NETLIST) -nt $(SLICE_RESULTS)/1_2_yosys.v ]; then \
	  rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects; fi
	keep=""; if [ -f $(SLICE_RESULTS)/1_2_yosys.v ]; then keep="$(foreach file,$(SLICE_COPIED),-o $(file))"; fi; \
	  $(SLICE_FLOW) $$keep $(1)
endef

floorplan-slice: $(SLICE_NETLIST)
	$(call slice_flow,floorplan)

place-slice: $(SLICE_NETLIST)
	$(call slice_flow,place)
	for stage in $(SLICE_STAGES); do \
	  ODB_FILE=$(SLICE_RESULTS)/$$stage.odb DEF_FILE=$(SLICE_RESULTS)/$$stage.def \
	    $(LAYOUT_RUN) flow/common/write_def.tcl > $(SLICE_WORK)/logs/write_def_$$stage.log 2>&1 || exit 1; \
	done
	cp $(SLICE_RESULTS)/3_5_place_dp.def $(SLICE_PLACED_DEF)
	$(MAKE) --no-print-directory slice-timing slice-picture check-floorplan

# Clock tree, routing and the final database, each from the stage before
.PHONY: cts-slice route-slice final-slice
cts-slice: $(SLICE_NETLIST)
	$(call slice_flow,cts)

route-slice: $(SLICE_NETLIST)
	$(call slice_flow,route)

final-slice: $(SLICE_NETLIST)
	$(call slice_flow,finish)
	ODB_FILE=$(SLICE_RESULTS)/2_4_floorplan_pdn.odb DEF_FILE=$(SLICE_RESULTS)/2_4_floorplan_pdn.def \
	  $(LAYOUT_RUN) flow/common/write_def.tcl > $(SLICE_WORK)/logs/write_def_floorplan.log 2>&1
	ODB_FILE=$(SLICE_RESULTS)/6_final.odb DEF_FILE=$(SLICE_WORK)/final.def \
	  $(LAYOUT_RUN) flow/common/write_def.tcl > $(SLICE_WORK)/logs/write_def_final.log 2>&1
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds

# ECO on the routed slice
# Sign-off's slack check on the routed slice gives the parasitics that the
# threshold swaps of flow/common/eco_vt_swap.tcl work from. That check is
# expected to fail on the last few paths here, so its verdict is not read;
# its extraction must be there. The swapped database replaces 6_final, and
# its DEF and GDS are written again.
SLICE_PRE_ECO := build/signoff/are_slice.pre_eco
ECO_SETUP_MARGIN := 10

.PHONY: eco-slice
eco-slice:
	signoff run signoff/are_slice.toml -D work=$(SLICE_WORK) --only slack --out $(SLICE_PRE_ECO) -j 4 \
	  > $(SLICE_WORK)/pre_eco_slack.log 2>&1; \
	  tail -3 $(SLICE_WORK)/pre_eco_slack.log
	test -f $(SLICE_PRE_ECO)/parasitics/SS.spef && test -f $(SLICE_PRE_ECO)/parasitics/FF.spef
	test -f $(SLICE_RESULTS)/6_final.pre_eco.odb || cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.pre_eco.odb
	ECO_DB=$(SLICE_RESULTS)/6_final.pre_eco.odb ECO_DB_OUT=$(SLICE_RESULTS)/6_final.odb \
	  ECO_SDC=constraints/are_slice.func.sdc ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) \
	  ECO_SPEF_SS=$(SLICE_PRE_ECO)/parasitics/SS.spef ECO_SPEF_FF=$(SLICE_PRE_ECO)/parasitics/FF.spef \
	  $(LAYOUT_RUN) flow/common/eco_vt_swap.tcl > $(SLICE_WORK)/eco.log 2>&1 || { tail -20 $(SLICE_WORK)/eco.log; exit 1; }
	grep '^ECO: [0-9]* cells swapped' $(SLICE_WORK)/eco.log
	ODB_FILE=$(SLICE_RESULTS)/6_final.odb DEF_FILE=$(SLICE_RESULTS)/6_final.def \
	  $(LAYOUT_RUN) flow/common/write_def.tcl > $(SLICE_WORK)/logs/write_def_eco.log 2>&1
	$(SLICE_FLOW) do-gds > $(SLICE_WORK)/logs/gds_eco.log 2>&1
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_WORK)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds

# Slew ECO on the routed slice
# A hold delay cell that detailed routing left over the slew limit is
# buffered or upsized by flow/common/eco_electrical.tcl on the pre-ECO
# extraction (the threshold swaps move no wire), and only the nets of the
# changed cells are routed again. A layout with no slew miss passes through
# unchanged. The threshold ECO's output is kept as 6_final.pre_electrical.odb,
# and a checksum tells a second run that 6_final is its own output.
.PHONY: electrical-slice
electrical-slice:
	test -f $(SLICE_PRE_ECO)/parasitics/SS.spef && test -f $(SLICE_PRE_ECO)/parasitics/FF.spef
	sha1sum --status -c $(SLICE_RESULTS)/6_final.electrical.sha1 2>/dev/null || \
	  cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.pre_electrical.odb
	ECO_DB=$(SLICE_RESULTS)/6_final.pre_electrical.odb ECO_DB_OUT=$(SLICE_RESULTS)/6_final.odb \
	  ECO_SDC=constraints/are_slice.func.sdc ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) ECO_ROUTE_ITERATIONS=3 \
	  ECO_SPEF_SS=$(SLICE_PRE_ECO)/parasitics/SS.spef ECO_SPEF_FF=$(SLICE_PRE_ECO)/parasitics/FF.spef \
	  $(LAYOUT_RUN) flow/common/eco_electrical.tcl > $(SLICE_WORK)/electrical.log 2>&1 || { tail -20 $(SLICE_WORK)/electrical.log; exit 1; }
	grep '^Electrical ECO: ' $(SLICE_WORK)/electrical.log | tail -3
	sha1sum $(SLICE_RESULTS)/6_final.odb > $(SLICE_RESULTS)/6_final.electrical.sha1
	ODB_FILE=$(SLICE_RESULTS)/6_final.odb DEF_FILE=$(SLICE_RESULTS)/6_final.def \
	  $(LAYOUT_RUN) flow/common/write_def.tcl > $(SLICE_WORK)/logs/write_def_electrical.log 2>&1
	$(SLICE_FLOW) do-gds > $(SLICE_WORK)/logs/gds_electrical.log 2>&1
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_WORK)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds

slice-timing:
	mkdir -p $(SLICE_WORK)/timing
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb REPORT_DIR=$(SLICE_WORK)/timing \
	  $(LAYOUT_RUN) flow/common/slice_timing.tcl 2>&1 | tee $(SLICE_WORK)/timing/timing.log
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb REPORT_DIR=$(SLICE_WORK)/timing \
	  $(SLICE_PATHS_REPORT) > $(SLICE_WORK)/timing/failing_paths.log 2>&1

# Global routing of the placement, for congestion only
slice-route-estimate:
	mkdir -p $(SLICE_WORK)/route_estimate
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb REPORT_DIR=$(SLICE_WORK)/route_estimate \
	  $(LAYOUT_RUN) flow/common/route_estimate.tcl > $(SLICE_WORK)/route_estimate/route_estimate.log 2>&1

# The committed runs/are_slice_placed.png is a copy of this picture
slice-picture:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE_PLACED_DEF) IMAGE_FILE=$(SLICE_WORK)/are_slice_placed.png \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/common/picture.tcl > $(SLICE_WORK)/picture.log 2>&1

check-floorplan:
	python3 scripts/check_floorplan.py --config flow/are_slice/config.mk \
	  --floorplan $(SLICE_RESULTS)/2_4_floorplan_pdn.def --placed $(SLICE_PLACED_DEF)

synth-top: $(TOP_NETLIST)

# Constraints and taps of each level before routing
early:
	signoff run signoff/are_slice.toml --early $(SLICE_PLACED_DEF) --out $(BUILD)/signoff/are_slice.early -j 4
	signoff run signoff/chambeshi_are.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/chambeshi_are.early -j 4

# Whole build and sign-off, outside CI
# Every level from its RTL to GDS, the slice's views for the top, sign-off of
# the slice and then of the top (whose levels check reads the slice's run),
# the ECO revision and its sign-off, and the project's own checks on the
# results. Every step runs, and the target fails if any of them failed.
# Runs that do not depend on each other go side by side: the slice's
# sign-off beside the top's layout, the ECO revision and then its sign-off
# beside the top's sign-off, and the own checks once the top's sign-off has
# written the netlists and parasitics they read. The hand-off views come
# last. Their thread counts add up to about the machine's 15 cores.
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS := 8
SLICE_SIGNOFF_JOBS := 4
ECO_SIGNOFF_JOBS := 6
SIGNOFF_LOGS := build/logs
OWN_CHECKS := check-targets-slice check-targets-top flat-timing xprop scan-shift-slice scan-shift-top

.PHONY: signoff layouts layouts-slice layouts-top signoff-slice signoff-top own-checks
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory layouts-slice || status=1; \
	$(MAKE) --no-print-directory signoff-slice SIGNOFF_JOBS=$(SLICE_SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/signoff-slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory layouts-top || status=1; \
	wait $$slice || status=1; tail -1 $(SIGNOFF_LOGS)/signoff-slice.log; \
	$(MAKE) --no-print-directory signoff-top > $(SIGNOFF_LOGS)/signoff-top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory eco-revision || status=1; \
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_JOBS=$(ECO_SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/signoff-eco.log 2>&1 & eco=$$!; \
	wait $$top || status=1; tail -1 $(SIGNOFF_LOGS)/signoff-top.log; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	wait $$eco || status=1; tail -1 $(SIGNOFF_LOGS)/signoff-eco.log; \
	$(MAKE) --no-print-directory views || status=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, status $$status"; \
	exit $$status

layouts: layouts-slice layouts-top

layouts-slice:
	$(MAKE) --no-print-directory final-slice
	$(MAKE) --no-print-directory eco-slice
	$(MAKE) --no-print-directory electrical-slice
	$(MAKE) --no-print-directory slice-views-top

layouts-top:
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory electrical-top
	$(MAKE) --no-print-directory hold-top
	$(MAKE) --no-print-directory trim-top
	$(MAKE) --no-print-directory knots-top
	python3 scripts/bump_sources.py --def $(TOP_BUILD)/final.def --out signoff/chambeshi_are.bumps.toml

signoff-slice:
	signoff run signoff/are_slice.toml --out $(SIGNOFF_DIR)/are_slice -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/chambeshi_are.toml --out $(SIGNOFF_DIR)/chambeshi_are -j $(SIGNOFF_JOBS)

# The simulations read the netlists that sign-off wrote
own-checks: SIM_SLICE_NETLIST = $(SIGNOFF_DIR)/are_slice/layout/final.v
own-checks: SIM_TOP_NETLIST = $(SIGNOFF_DIR)/chambeshi_are/layout/final.v
own-checks: $(OWN_CHECKS)

# Checks of the project's own scripts
test: test-layout-targets test-flat-timing monitored monitored-bad
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/scan_chains.py --self-test

clean-slice:
	rm -rf $(SLICE_WORK)

include flow/ci.mk
include flow/sims.mk
include flow/flat_timing.mk
include flow/own_checks.mk
include formal/model.mk
