# Simulations of our own: reset from X, and scan shift through every chain
# The simulator's commands are in tools/sims.mk.

SIM_DIR := build/own_sims
SIM_CASES := $(SIM_DIR)/cases
SRAM_MODELS := $(wildcard tb/macros/*.sv)

include tools/sims.mk

.PHONY: xprop xprop-bad xprop-netlist scan-shift-slice scan-shift-top scan-shift-bad monitored monitored-bad

# A bench run that must pass: $(call sim_pass,LOG,COMMAND,PASS_LINE)
define sim_pass
	mkdir -p $(dir $(1))
	$(2) > $(1) 2>&1 || { grep -E 'FAIL|ERROR|FATAL' $(1) | head -20; tail -5 $(1); \
	  echo "failed, see $(1)"; exit 1; }
	grep '^$(3)' $(1) || { echo "no '$(3)' line in $(1)"; exit 1; }
endef

# A bad input that the check must fail on, with the message given:
# $(call sim_case,NAME,COMMAND,MESSAGE)
define sim_case
	mkdir -p $(SIM_CASES)
	if $(2) > $(SIM_CASES)/$(1).log 2>&1; then \
	  echo "case $(1): the check passed a bad input"; exit 1; fi
	grep -q -- "$(strip $(3))" $(SIM_CASES)/$(1).log || { \
	  echo "case $(1): the check failed, but not with '$(strip $(3))'"; tail -20 $(SIM_CASES)/$(1).log; exit 1; }
	grep -m 3 -- "$(strip $(3))" $(SIM_CASES)/$(1).log | sed 's/^/case $(1): /'
endef

# Reset check
# The whole engine and the slice alone, from X, at RTL
XPROP_FILES = $(SRAM_MODELS) $(wildcard tb/cells/*.sv) $(TOP_RTL) tb/are_xprop_tb.sv

xprop:
	$(call sim_pass,$(SIM_DIR)/xprop/engine.log,$(call sim_rtl,are_xprop_tb,$(XPROP_FILES)),XPROP PASS)
	$(call sim_pass,$(SIM_DIR)/xprop/slice.log,$(call sim_rtl,are_xprop_slice_tb,$(XPROP_FILES)),XPROP PASS)

# Each case file holds the plusargs of one bad start
xprop-bad:
	$(call sim_case,xprop_no_core_reset,$(call sim_rtl,are_xprop_tb,$(XPROP_FILES) \
	  $(file < tests/cases/xprop_no_core_reset.args)),XPROP FAIL at .* is x after reset)
	$(call sim_case,xprop_no_ahb_reset,$(call sim_rtl,are_xprop_tb,$(XPROP_FILES) \
	  $(file < tests/cases/xprop_no_ahb_reset.args)),the read of STATUS has no response)
	$(call sim_case,xprop_slice_no_reset,$(call sim_rtl,are_xprop_slice_tb,$(XPROP_FILES) \
	  $(file < tests/cases/xprop_no_core_reset.args)),XPROP FAIL at .* status_idle is x after reset)

# Monitored bench
# Every run of the testbench, with the port monitor on each slice and the
# top's stream selects. The bench prints its failures and ends without an
# error status, so a run passes on its pass line alone with no failure line.
# A run's plusargs are joined by colons in the list.
MONITORED_DIR = $(SIM_DIR)/monitored
MONITORED_JOBS := 4
MONITORED_SECONDS := 300
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
MONITORED_FILES = $(SRAM_MODELS) $(wildcard tb/cells/*.sv) $(TOP_RTL) $(BENCH_FILES) tb/are_tb_ports.sv
MONITORED_RUNS := $(shell python3 -c "import json; \
  print(' '.join(arg.replace(' ', ':') for arg in json.load(open('design.json'))['bench']['plusargs']))") \
  +test=workload_spread +test=workload_stall +test=workload_refill +test=shared_port +test=stop_with_offers \
  +test=workload_refill:+reply_latency=110 +test=workload_refill:+reply_latency=124:+dma_delay=0 \
  +test=workload_refill:+reply_latency=127:+dma_delay=5 +test=workload_refill:+batch=6:+watermark=6 \
  +test=workload_refill:+batch=2:+watermark=4 +test=workload_refill:+stall \
  +test=retry_stall +test=read_reset

# The verdict of one run's log: $(call bench_verdict,LOG)
bench_verdict = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

monitored:
	rm -rf $(MONITORED_DIR)
	mkdir -p $(MONITORED_DIR)
	@start=$$(date +%s); \
	for run in $(MONITORED_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/:+/./g; s/=//g'); \
	  while [ $$(jobs -rp | wc -l) -ge $(MONITORED_JOBS) ]; do wait -n; done; \
	  ( timeout $(MONITORED_SECONDS) $(call sim_rtl,are_tb_monitored,$(MONITORED_FILES) $${run//:/ }) \
	      > $(MONITORED_DIR)/$$name.log 2>&1; \
	    echo $$? > $(MONITORED_DIR)/$$name.status ) & \
	done; \
	wait; \
	failed=0; \
	for run in $(MONITORED_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/:+/./g; s/=//g'); log=$(MONITORED_DIR)/$$name.log; \
	  if [ "$$(cat $(MONITORED_DIR)/$$name.status)" = 0 ] && $(call bench_verdict,$$log); then \
	    echo "monitored $$name: pass"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "monitored $$name: FAIL, exit $$(cat $(MONITORED_DIR)/$$name.status), $$(grep -c 'BENCH FAIL' $$log) failure lines, see $$log"; \
	    grep -m 4 'BENCH FAIL' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "monitored bench: $$failed of $(words $(MONITORED_RUNS)) runs failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# Each case file holds the plusargs of a run with a fault put into what the
# monitor reads, which must fail with the message given:
# $(call monitored_case,NAME,MESSAGE)
define monitored_case
	mkdir -p $(SIM_CASES)
	timeout $(MONITORED_SECONDS) $(call sim_rtl,are_tb_monitored,$(MONITORED_FILES) \
	  $(file < tests/cases/$(1).args)) > $(SIM_CASES)/$(1).log 2>&1 || true
	if $(call bench_verdict,$(SIM_CASES)/$(1).log); then echo "case $(1): the monitor passed a bad input"; exit 1; fi
	grep -q -- "$(strip $(2))" $(SIM_CASES)/$(1).log || { \
	  echo "case $(1): the run failed, but not with '$(strip $(2))'"; tail -20 $(SIM_CASES)/$(1).log; exit 1; }
	grep -m 3 -- "$(strip $(2))" $(SIM_CASES)/$(1).log | sed 's/^/case $(1): /'
endef

monitored-bad:
	$(call monitored_case,monitored_slice_latency,cycles in the slice. the bound is 6)
	$(call monitored_case,monitored_one_offer,a transmit offer while the last one is ungranted)

# Gate netlists
# The slice's defaults to the placed one; give the routed ones as
# SIM_SLICE_NETLIST=build/signoff/are_slice/layout/final.v and so on. The
# top's netlist instantiates the slice, so its benches read both.
SIM_SLICE_NETLIST ?= $(SIM_DIR)/are_slice_placed.v
SIM_TOP_NETLIST ?= build/signoff/chambeshi_are/layout/final.v

# Cell models
# The kit models one threshold; the others are copies under their own names.
# Its sequential file holds each primitive twice, so the first copy is kept.
SIM_CELL_DIR := $(SIM_DIR)/cells
ASAP7_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS := $(SIM_CELL_DIR)/asap7_primitives.v \
  $(foreach vt,R L SL,$(SIM_CELL_DIR)/asap7_cells_$(vt).v $(SIM_CELL_DIR)/asap7_physical_$(vt).v)

$(SIM_CELL_MODELS) &:
	test -d $(ASAP7_MODELS) || { echo "no cell models in $(ASAP7_MODELS)"; exit 1; }
	mkdir -p $(SIM_CELL_DIR)
	awk '/^primitive/ { name = $$2; keep = !(name in seen); seen[name] = 1 } \
	  /^primitive/,/^endprimitive/ { if (keep) print; if (/^endprimitive/) keep = 0 }' \
	  $(ASAP7_MODELS)/asap7sc7p5t_SEQ_RVT_*.v > $(SIM_CELL_DIR)/asap7_primitives.v
	for vt in R L SL; do \
	  for group in AO INVBUF OA SEQ SIMPLE; do \
	    awk '/^primitive/,/^endprimitive/ { next } { print }' $(ASAP7_MODELS)/asap7sc7p5t_$${group}_RVT_*.v; \
	  done | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(SIM_CELL_DIR)/asap7_cells_$$vt.v; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_MODELS)/empty.v > $(SIM_CELL_DIR)/asap7_physical_$$vt.v; \
	done

# Reset check of the slice's netlist, where gates pass X on as they are
# written, not as an if or case statement settles it
xprop-netlist: $(SIM_SLICE_NETLIST) $(SIM_CELL_MODELS)
	$(call sim_pass,$(SIM_DIR)/xprop/slice_netlist.log,$(call sim_netlist,are_xprop_slice_tb,,\
	  $(SRAM_MODELS) $(SIM_SLICE_NETLIST) tb/are_xprop_tb.sv,XPROP_NETLIST),XPROP PASS)

# Scan shift
# Chains traced from the netlist, then the bench on the same netlist:
# $(call scan_shift,NAME,TOP,NETLISTS,DEFINES)
SCAN_CHAINS := python3 scripts/scan_chains.py

define scan_shift
	mkdir -p $(SIM_DIR)/$(1)
	$(SCAN_CHAINS) $(3) --top $(2) --include $(SIM_DIR)/$(1)/scan_chains.svh | tee $(SIM_DIR)/$(1)/chains.log
	$(call sim_pass,$(SIM_DIR)/$(1)/shift.log,$(call sim_netlist,are_scan_tb,$(SIM_DIR)/$(1),\
	  $(SRAM_MODELS) $(3) tb/are_scan_tb.sv,$(4)),SCAN PASS)
endef

scan-shift-slice: $(SIM_SLICE_NETLIST) $(SIM_CELL_MODELS)
	$(call scan_shift,scan_slice,are_slice,$(SIM_SLICE_NETLIST),)

scan-shift-top: $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_CELL_MODELS)
	$(call scan_shift,scan_top,chambeshi_are,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST),SCAN_TOP)

# The slice's netlist with the first SI in the file moved off its chain.
# The tracer must fail on it, and so must the bench with the good chains.
# The tracer's own test adds a small two-level netlist with a lockup latch.
SCAN_BROKEN_NETLIST := $(SIM_CASES)/are_slice_broken.v

scan-shift-bad: $(SIM_SLICE_NETLIST) $(SIM_CELL_MODELS)
	mkdir -p $(SIM_CASES)
	sed -f tests/cases/scan_si_moved.sed $(SIM_SLICE_NETLIST) > $(SCAN_BROKEN_NETLIST)
	! cmp -s $(SIM_SLICE_NETLIST) $(SCAN_BROKEN_NETLIST) || { echo "the sed script changed nothing"; exit 1; }
	$(call sim_case,scan_chains_broken,$(SCAN_CHAINS) $(SCAN_BROKEN_NETLIST) --top are_slice,\
	  SCAN FAIL: are_slice: chain [0-7] breaks after)
	$(SCAN_CHAINS) $(SIM_SLICE_NETLIST) --top are_slice --include $(SIM_CASES)/scan_chains.svh > /dev/null
	$(call sim_case,scan_shift_broken,$(call sim_netlist,are_scan_tb,$(SIM_CASES),\
	  $(SRAM_MODELS) $(SCAN_BROKEN_NETLIST) tb/are_scan_tb.sv,),SCAN FAIL: chain [0-7]. cycle [0-9]*: scan_out is)
	$(SCAN_CHAINS) --self-test
