# Team tools in CI, at six threads each: slice synthesis with the stages that
# eqcheck reads, laypnr for the flow and the checks, and the proof

CI_THREADS := 6
CI_LAYOUT_RUN := $(LAYOUT) -no_splash -threads $(CI_THREADS) -exit
CI_LAYOUT_FLOW_VARS := $(LAYOUT_FLOW_VARS) NUM_CORES=$(CI_THREADS)

# The flow's synthesis script, run by eqcheck_slice.tcl
$(CI_NETLIST): tools/eqcheck_slice.tcl tools/synth_slice.tcl constraints/are_slice.func.sdc $(SLICE_RTL)
	rm -rf $(CI_SYNTH_DIR)
	mkdir -p $(CI_SYNTH_DIR)
	$(call ci_timed,synthesis,$(SYNTHESIS) --run-record $(CI_SYNTH_DIR)/run.json tools/eqcheck_slice.tcl \
	  $(CI_SYNTH_DIR) $(CI_SYNTH_DIR)/stages $(CI_THREADS) constraints/are_slice.func.sdc $(SLICE_RTL) \
	  > $(CI_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(CI_SYNTH_DIR)/synth.log; false; })

# eqcheck on the placed netlist, against the reference from gatesyn ref
CI_EQUIVALENCE = python3 tools/eqcheck_slice.py --netlist $(CI_PLACED_NETLIST) \
  --stages $(CI_SYNTH_DIR)/stages --threads $(CI_THREADS)

.PHONY: ci-eqcheck ci-eqcheck-broken
ci-eqcheck: ci-equivalence
ci-eqcheck-broken: ci-equivalence-broken
