# Layout targets that sign-off does not measure

SLICE_FINAL_DEF ?= build/flow/are_slice/final.def
SLICE_FLOORPLAN_DEF ?= build/flow/are_slice/results/asap7/are_slice/base/2_4_floorplan_pdn.def
TOP_FINAL_DEF ?= build/flow/chambeshi_are/final.def
LAYOUT_TARGETS := python3 scripts/check_layout_targets.py

.PHONY: check-targets-slice check-targets-top test-layout-targets

# Both checks of a level run, so that every figure is printed
check-targets-slice:
	status=0; \
	$(LAYOUT_TARGETS) slvt --def $(SLICE_FINAL_DEF) || status=1; \
	$(LAYOUT_TARGETS) utilization --floorplan $(SLICE_FLOORPLAN_DEF) --final $(SLICE_FINAL_DEF) || status=1; \
	exit $$status

check-targets-top:
	status=0; \
	$(LAYOUT_TARGETS) slvt --def $(TOP_FINAL_DEF) --lef $(SLICE_LEF) || status=1; \
	$(LAYOUT_TARGETS) channels --def $(TOP_FINAL_DEF) --lef $(SLICE_LEF) || status=1; \
	exit $$status

# Bad inputs, through ci_case of flow/ci.mk, and the nominal top floorplan,
# which must pass
test-layout-targets:
	$(call ci_case,layout_slvt,$(LAYOUT_TARGETS) slvt --def tests/cases/slvt_bad.def,"FAIL slvt: 50.0% SLVT")
	$(call ci_case,layout_unknown_master,$(LAYOUT_TARGETS) slvt --def tests/cases/top_channels.def,\
	  "unknown master are_slice")
	$(call ci_case,layout_utilization,$(LAYOUT_TARGETS) utilization --floorplan tests/cases/utilization_bad.def \
	  --final tests/cases/utilization_bad.def,"FAIL utilization: floorplan 23.92%")
	$(call ci_case,layout_channels,$(LAYOUT_TARGETS) channels --def tests/cases/top_channels_bad.def \
	  --lef tests/cases/top_slice_outline.lef,"FAIL channels: 1 of 15 wider than 10 um" "widest 20.040 um")
	$(LAYOUT_TARGETS) channels --def tests/cases/top_channels.def --lef tests/cases/top_slice_outline.lef | tail -1

# Region check after global routing, on a small top with buses down the strip
# beside slice 1: over 100% it must fail, and at 93% it must pass
REGION_CHECK_RUN := $(LAYOUT) -no_splash -threads 4 -exit flow/chambeshi_are/region_check.tcl

.PHONY: test-region-check check-regions-top
test-layout-targets: test-region-check

test-region-check:
	$(call ci_case,region_check,REGION_CHECK_CASE=tests/cases/region_check_bad.tcl $(REGION_CHECK_RUN),\
	  "FAIL region check: strip beside slice 1 at 111%" "1 of 24 regions over 100%")
	REGION_CHECK_CASE="tests/cases/region_check_bad.tcl tests/cases/region_check_fit.tcl" $(REGION_CHECK_RUN) \
	  > $(CI_CASES)/region_check_fit.log 2>&1 || { tail -5 $(CI_CASES)/region_check_fit.log; exit 1; }
	grep -E '^strip beside slice 1 |^Region check: every region' $(CI_CASES)/region_check_fit.log

# The same check on the top's global routes, outside the flow
check-regions-top:
	REGION_CHECK_DB=$(TOP_RESULTS)/5_1_grt.odb $(REGION_CHECK_RUN)
