# Slice in CI: synthesis, the stock flow through global placement, checks of
# the placed database and the equivalence proof of its netlist
# The tool commands are in tools/ci.mk.

CI_DIR := build/ci
CI_WORK := $(CI_DIR)/are_slice
CI_SYNTH_DIR := $(CI_WORK)/synth
CI_NETLIST := $(CI_SYNTH_DIR)/are_slice.v
CI_RESULTS := $(CI_WORK)/results/asap7/are_slice/base
CI_PLACED := $(CI_RESULTS)/3_3_place_gp.odb
CI_PLACED_NETLIST := $(CI_WORK)/3_3_place_gp.v
CI_TIMES := $(CI_DIR)/times
CI_CASES := $(CI_DIR)/cases

# Modes and their SDC files, as sign-off reads them (name=file:file ..)
CI_MODES := $(shell python3 -c "import tomllib; \
  modes = tomllib.load(open('signoff/are_slice.toml', 'rb'))['mode']; \
  print(' '.join(mode['name'] + '=' + ':'.join(mode['sdc']) for mode in modes))")

# Wall time of one step, in a subshell that ends with the step's status:
# $(call ci_timed,STEP,COMMAND)
ci_timed = (mkdir -p $(CI_TIMES); start=$$(date +%s.%N); status=0; $(2) || status=$$?; \
  awk -v step="$(1)" -v start=$$start -v end=$$(date +%s.%N) -v status=$$status \
    'BEGIN { printf "%-28s %7.1f s%s\n", step, end - start, status ? "  (failed)" : "" }' \
    | tee $(CI_TIMES)/$(1).txt; \
  exit $$status)

include tools/ci.mk

.PHONY: ci-flow ci-checks ci-equivalence ci-equivalence-broken ci-cases ci-times

ci-flow: ci-checks
	$(MAKE) --no-print-directory ci-times

ci-times:
	@cat $(CI_TIMES)/*.txt

# Stock flow
# Every stage is run anew from the synthesized netlist.
$(CI_PLACED): $(CI_NETLIST) flow/are_slice/config.mk $(wildcard flow/are_slice/*.tcl) \
  $(wildcard constraints/are_slice.*.sdc) $(foreach hook,$(LAYOUT_HOOKS),$(lastword $(subst =, ,$(hook))))
	rm -rf $(CI_WORK)/results $(CI_WORK)/logs $(CI_WORK)/reports $(CI_WORK)/objects
	$(call ci_timed,flow-to-global-placement,$(CI_SLICE_FLOW) $(CI_PLACED) > $(CI_WORK)/flow.log 2>&1 \
	  || { tail -40 $(CI_WORK)/flow.log; false; })

CI_SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/are_slice/config.mk WORK_HOME=$(CI_WORK) \
  SLICE_NETLIST=$(CI_NETLIST) DONT_USE_CELLS="$(DONT_USE)" \
  $(CI_LAYOUT_FLOW_VARS) $(LAYOUT_HOOKS)

# Checks of the placed database
ci-checks: $(CI_PLACED)
	[ -n "$(CI_MODES)" ] || { echo "ci-checks: signoff/are_slice.toml names no mode"; exit 1; }
	mkdir -p $(CI_DIR)/checks
	for mode in $(CI_MODES); do \
	  name=$${mode%%=*}; sdc=$${mode#*=}; log=$(CI_DIR)/checks/constraints_$$name.log; \
	  $(call ci_timed,constraints-$$name,ODB_FILE=$(CI_PLACED) MODE=$$name SDC_FILES="$${sdc//:/ }" \
	    $(CI_LAYOUT_RUN) flow/common/check_constraints.tcl > $$log 2>&1); status=$$?; \
	  grep -E '^(FAIL|Constraints)|^Error' $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	$(call ci_timed,macros-and-supplies,ODB_FILE=$(CI_PLACED) \
	  $(CI_LAYOUT_RUN) flow/common/check_placed.tcl > $(CI_DIR)/checks/placed.log 2>&1); status=$$?; \
	  grep -E '^(FAIL|Placed)|^Error' $(CI_DIR)/checks/placed.log; \
	  exit $$status

# Equivalence of the placed netlist with the RTL
$(CI_PLACED_NETLIST): $(CI_PLACED)
	$(call ci_timed,placed-netlist,ODB_FILE=$(CI_PLACED) VERILOG_FILE=$@ \
	  $(CI_LAYOUT_RUN) flow/common/write_netlist.tcl > $(CI_WORK)/write_netlist.log 2>&1)

ci-equivalence: $(CI_PLACED_NETLIST) $(CI_NETLIST)
	$(call ci_timed,equivalence,$(CI_EQUIVALENCE) --work $(CI_DIR)/equivalence --budget 600)

# The same proof on a copy of the netlist with one gate damaged, which must
# end in a difference
ci-equivalence-broken: $(CI_PLACED_NETLIST) $(CI_NETLIST)
	$(call ci_timed,equivalence-broken,$(CI_EQUIVALENCE) --work $(CI_DIR)/equivalence_broken --budget 300 \
	  --break-behind status_retry)

# Bad inputs, each of which a check must fail on with the message given:
# $(call ci_case,NAME,CHECK_COMMAND,MESSAGE..)
define ci_case
	mkdir -p $(CI_CASES)
	if $(2) > $(CI_CASES)/$(1).log 2>&1; then \
	  echo "case $(1): the check passed a bad input"; exit 1; fi
	for message in $(3); do \
	  grep -q -- "$$message" $(CI_CASES)/$(1).log || { \
	    echo "case $(1): the check failed, but not with '$$message'"; tail -20 $(CI_CASES)/$(1).log; exit 1; }; \
	done
	grep '^FAIL' $(CI_CASES)/$(1).log | sed 's/^/case $(1): /'
endef

ci-cases: $(CI_PLACED)
	$(call ci_case,sdc_unmatched,ODB_FILE=$(CI_PLACED) MODE=func SDC_FILES=tests/cases/ci_sdc_unmatched.sdc \
	  $(CI_LAYOUT_RUN) flow/common/check_constraints.tcl,"cfg_mode' not found" "u_retired.state_reg\*' not found")
	$(call ci_case,sdc_unconstrained,ODB_FILE=$(CI_PLACED) MODE=func SDC_FILES=tests/cases/ci_sdc_unconstrained.sdc \
	  $(CI_LAYOUT_RUN) flow/common/check_constraints.tcl,"unconstrained endpoint")
	$(call ci_case,macro_faults,ODB_FILE=$(CI_PLACED) CASE_TCL=tests/cases/ci_macro_faults.tcl \
	  $(CI_LAYOUT_RUN) flow/common/check_placed.tcl,"is turned R90" "overlap" "leaves the core" \
	  "off the site grid" "pins off the tracks")
	$(call ci_case,supply_open,ODB_FILE=$(CI_PLACED) CASE_TCL=tests/cases/ci_supply_open.tcl \
	  $(CI_LAYOUT_RUN) flow/common/check_placed.tcl,"connected to no net" "check_power_grid on VDD" \
	  "check_power_grid on VSS")

# Whole CI run
# The model and the project's own checks first, then sign-off's source checks,
# the slice through global placement with its checks and proof, the
# floorplan check, and sign-off's early checks on both levels.
CI_SIGNOFF := $(CI_DIR)/signoff
CI_FLOORPLAN_DEF := $(CI_WORK)/2_4_floorplan_pdn.def
CI_PLACED_DEF := $(CI_WORK)/3_3_place_gp.def
CI_TOP_SYNTH_DIR := $(CI_DIR)/chambeshi_are/synth

# Check lists hold commas, which a call would split, so they stand here
SIGNOFF_SOURCE_CHECKS_SLICE := lock,design,coverage
SIGNOFF_SOURCE_CHECKS_TOP := lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-signoff ci-floorplan ci-early

ci: ci-model test ci-signoff ci-flow ci-cases ci-equivalence ci-equivalence-broken ci-floorplan ci-early
	$(MAKE) --no-print-directory ci-times

ci-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_cases.py --check

ci-signoff:
	$(call ci_timed,signoff-slice-sources,signoff run signoff/are_slice.toml --only $(SIGNOFF_SOURCE_CHECKS_SLICE) \
	  --out $(CI_SIGNOFF)/are_slice -j 4)
	$(call ci_timed,signoff-top-sources,signoff run signoff/chambeshi_are.toml --only $(SIGNOFF_SOURCE_CHECKS_TOP) \
	  --out $(CI_SIGNOFF)/chambeshi_are -j 4)

$(CI_FLOORPLAN_DEF) $(CI_PLACED_DEF) &: $(CI_PLACED)
	ODB_FILE=$(CI_RESULTS)/2_4_floorplan_pdn.odb DEF_FILE=$(CI_FLOORPLAN_DEF) \
	  $(CI_LAYOUT_RUN) flow/common/write_def.tcl > $(CI_WORK)/write_def_floorplan.log 2>&1
	ODB_FILE=$(CI_PLACED) DEF_FILE=$(CI_PLACED_DEF) \
	  $(CI_LAYOUT_RUN) flow/common/write_def.tcl > $(CI_WORK)/write_def_placed.log 2>&1

ci-floorplan: $(CI_FLOORPLAN_DEF) $(CI_PLACED_DEF)
	python3 scripts/check_floorplan.py --config flow/are_slice/config.mk \
	  --floorplan $(CI_FLOORPLAN_DEF) --placed $(CI_PLACED_DEF) --global-placement

# The top's synthesis reads the slice's views, written from the CI database
ci-early: $(CI_PLACED_DEF)
	$(call ci_timed,signoff-slice-early,signoff run signoff/are_slice.toml --early $(CI_PLACED_DEF) \
	  --out $(CI_SIGNOFF)/are_slice.early -j 4)
	$(call ci_timed,top-synthesis,$(MAKE) --no-print-directory synth-top SLICE_RESULTS=$(CI_RESULTS) \
	  TOP_BUILD=$(CI_DIR)/chambeshi_are TOP_SYNTH_DIR=$(CI_TOP_SYNTH_DIR) SLICE_VIEWS=$(CI_DIR)/chambeshi_are/slice)
	$(call ci_timed,signoff-top-early,signoff run signoff/chambeshi_are.toml --early $(CI_TOP_SYNTH_DIR)/chambeshi_are.v \
	  --out $(CI_SIGNOFF)/chambeshi_are.early -j 4)
