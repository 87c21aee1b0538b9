# Synthesis of the top, the slices as black boxes timed by their slow view
$(TOP_NETLIST): tools/top_synth.tcl $(TOP_SDC) rtl/are_slice.sv $(TOP_OWN_RTL) $(SLICE_SLOW_LIB)
	mkdir -p $(TOP_SYNTH_DIR)
	$(SYNTHESIS) --run-record $(TOP_SYNTH_DIR)/run.json tools/top_synth.tcl \
	  $(TOP_SYNTH_DIR) $(TOP_SDC) $(SLICE_SLOW_LIB) rtl/are_slice.sv $(TOP_OWN_RTL) \
	  > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
