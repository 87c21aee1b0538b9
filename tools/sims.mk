# Simulator (poppy) for the benches of flow/sims.mk, and the placed slice
# netlist that the scan bench reads by default, at two threads

SIM_THREADS := 2
SIMULATOR := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

# RTL from X in four states: $(call sim_rtl,TOP,FILES AND PLUSARGS)
sim_rtl = $(SIMULATOR) --top $(1) $(2)

# Gate netlist from X with the kit's cell models and no timing:
# $(call sim_netlist,TOP,INCLUDE_DIR,FILES,DEFINES)
sim_netlist = $(SIMULATOR) -nospecify --top $(1) $(if $(2),+incdir+$(2)) $(addprefix +define+,$(4)) \
  $(addprefix -v ,$(SIM_CELL_MODELS)) $(3)

$(SIM_DIR)/are_slice_placed.v: $(SLICE_RESULTS)/3_place.odb flow/common/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT) -no_splash -threads $(SIM_THREADS) -exit \
	  flow/common/write_netlist.tcl > $(SIM_DIR)/write_netlist.log 2>&1
