# ECO revision of the top: the NIC floorplan revision
# Included by the Makefile after flow/chambeshi_are/top.mk. The revision is
# built on a copy of the base's routed top in a folder of its own, so the
# base's database stays as make left it.

ECO_BUILD ?= build/eco/chambeshi_are
ECO_BASE_BUILD := $(TOP_BUILD)
ECO_BASE_RESULTS := $(TOP_RESULTS)
ECO_RESULTS = $(CURDIR)/$(ECO_BUILD)/results/asap7/chambeshi_are/base
ECO_SDC := eco/chambeshi_are_eco.func.sdc
ECO_CONFIG := signoff/chambeshi_are_eco.toml
ECO_THREADS := 4
ECO_RUN = $(LAYOUT) -no_splash -threads $(ECO_THREADS) -exit

# Sign-off's timing of the base at the revision's budgets. Its extraction of
# the base is where the ECO starts from, and its slack is the ECO's before.
# The check misses at the new budgets, so its verdict is not read here.
# ECO_BEFORE_REUSE=1 takes the run already in ECO_BEFORE, if it was made on
# the same base.
ECO_BEFORE ?= build/signoff/eco_before
ECO_BEFORE_REUSE ?= 0
ECO_BEFORE_RUN = signoff run $(ECO_CONFIG) -D work=$(ECO_BASE_BUILD) --only slack --out $(ECO_BEFORE) -j 4 \
  > $(ECO_BUILD)/before_slack.log 2>&1; tail -3 $(ECO_BUILD)/before_slack.log

# Sizing rounds after the pins have moved, each routed and extracted again,
# the setup slack that they aim for over sign-off's reading, and the hold
# slack that a sized cell must leave on its paths
ECO_ROUNDS := 1
ECO_SETUP_MARGIN := 10
ECO_SIZE_HOLD_MARGIN := 10

# The hold stage, in a session of its own on the ECO's database and its last
# extraction, as hold-top runs it on the base, then again in scan shift
# mode, as trim-top's last session does; then the knot stage, as
# knots-top runs it on the base, on the shorts that routing left
ECO_HOLD_TCL := flow/common/eco_hold.tcl
ECO_HOLD_MARGIN := 5
ECO_HOLD_ROUTE_ITERATIONS := 3

.PHONY: eco-before eco-revision signoff-eco

eco-before:
	mkdir -p $(ECO_BUILD)
	$(ECO_BEFORE_RUN)
	test -f $(ECO_BEFORE)/parasitics/SS.spef && test -f $(ECO_BEFORE)/parasitics/FF.spef

# The stock flow's GDS step runs in the revision's folder
eco-revision: TOP_BUILD = $(ECO_BUILD)
eco-revision:
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs/asap7/chambeshi_are/base
	if [ "$(ECO_BEFORE_REUSE)" != 1 ] || [ ! -f $(ECO_BEFORE)/parasitics/SS.spef ]; then $(ECO_BEFORE_RUN); fi
	test -f $(ECO_BEFORE)/parasitics/SS.spef && test -f $(ECO_BEFORE)/parasitics/FF.spef
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.base.odb
	ECO_DB=$(ECO_RESULTS)/6_final.base.odb ECO_DB_OUT=$(ECO_RESULTS)/6_final.pre_hold.odb \
	  ECO_SPEF_OUT=$(ECO_BUILD)/routed.spef ECO_BASE_CELLS=$(ECO_BUILD)/base_cells.tsv \
	  ECO_DIR=$(ECO_BUILD) ECO_SDC=$(ECO_SDC) \
	  ECO_SPEF_SS=$(ECO_BEFORE)/parasitics/SS.spef ECO_SPEF_FF=$(ECO_BEFORE)/parasitics/FF.spef \
	  ECO_SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) ECO_SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
	  ECO_TOOL_SETTINGS=tools/eco_revision_settings.tcl ECO_DONT_USE="$(DONT_USE)" \
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SIZE_HOLD_MARGIN=$(ECO_SIZE_HOLD_MARGIN) \
	  $(ECO_RUN) eco/chambeshi_are_eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	grep '^ECO' $(ECO_BUILD)/eco.log
	if [ -f $(ECO_HOLD_TCL) ]; then \
	  ECO_DB=$(ECO_RESULTS)/6_final.pre_hold.odb ECO_DB_OUT=$(ECO_RESULTS)/6_final.hold_func.odb \
	    ECO_SDC=$(ECO_SDC) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_ROUTE_ITERATIONS=$(ECO_HOLD_ROUTE_ITERATIONS) \
	    ECO_SPEF_SS=$(ECO_BUILD)/routed.spef ECO_SPEF_FF=$(ECO_BUILD)/routed.spef \
	    ECO_SLOW_LIBS=$(SLICE_SLOW_LIB) ECO_FAST_LIBS=$(SLICE_FAST_LIB) \
	    $(ECO_RUN) $(ECO_HOLD_TCL) > $(ECO_BUILD)/hold.log 2>&1 || { tail -20 $(ECO_BUILD)/hold.log; exit 1; }; \
	  grep '^Hold ECO: [0-9]* cells inserted' $(ECO_BUILD)/hold.log; \
	  ECO_DB=$(ECO_RESULTS)/6_final.hold_func.odb ECO_DB_OUT=$(ECO_RESULTS)/6_final.odb \
	    ECO_SDC=$(TOP_SHIFT_SDC) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_ROUTE_ITERATIONS=$(ECO_HOLD_ROUTE_ITERATIONS) \
	    ECO_SPEF_SS=$(ECO_BUILD)/routed.spef ECO_SPEF_FF=$(ECO_BUILD)/routed.spef \
	    ECO_SLOW_LIBS=$(SLICE_SLOW_LIB) ECO_FAST_LIBS=$(SLICE_FAST_LIB) \
	    $(ECO_RUN) $(ECO_HOLD_TCL) > $(ECO_BUILD)/hold_shift.log 2>&1 || { tail -20 $(ECO_BUILD)/hold_shift.log; exit 1; }; \
	  grep '^Hold ECO: [0-9]* cells inserted' $(ECO_BUILD)/hold_shift.log; \
	else \
	  echo "eco-revision: no hold stage ($(ECO_HOLD_TCL) is missing)"; \
	  cp $(ECO_RESULTS)/6_final.pre_hold.odb $(ECO_RESULTS)/6_final.odb; \
	fi
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.pre_knots.odb
	ECO_DB=$(ECO_RESULTS)/6_final.pre_knots.odb ECO_DB_OUT=$(ECO_RESULTS)/6_final.odb \
	  ECO_ROUTE_ITERATIONS=$(TOP_KNOT_ROUTE_ITERATIONS) ECO_MARKER_TOOL=$(ECO_MARKER_TOOL) \
	  ECO_REPORTS=$(ECO_BUILD)/knots \
	  $(LAYOUT) -no_splash -threads $(TOP_KNOT_THREADS) -exit flow/common/eco_knots.tcl > $(ECO_BUILD)/knots.log 2>&1 || { tail -20 $(ECO_BUILD)/knots.log; exit 1; }
	grep '^Knot ECO: ' $(ECO_BUILD)/knots.log | tail -1
	ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_BASE_CELLS=$(ECO_BUILD)/base_cells.tsv \
	  ECO_DEF_OUT=$(ECO_RESULTS)/6_final.def \
	  $(ECO_RUN) eco/touched.tcl > $(ECO_BUILD)/touched.log 2>&1 || { tail -5 $(ECO_BUILD)/touched.log; exit 1; }
	grep '^ECO: touched' $(ECO_BUILD)/touched.log
	$(TOP_FLOW) do-gds > $(ECO_BUILD)/gds.log 2>&1
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds

signoff-eco:
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_DIR)/chambeshi_are_eco -j $(SIGNOFF_JOBS)
