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
