# Flat timing across the hierarchy and the core clock skew, from the final
# netlists and parasitics that the sign-off runs of both levels leave.
# Included by the Makefile after flow/ci.mk, whose ci_case runs the bad input.

TOP_SIGNOFF_DIR ?= build/signoff/chambeshi_are
SLICE_SIGNOFF_DIR ?= build/signoff/are_slice
FLAT_TIMING_DIR := build/flat_timing
FLAT_TIMING_THREADS ?= 4
FLAT_TIMING_SRAMS := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
FLAT_TIMING_SRAM_LIBS := $(foreach sram,$(FLAT_TIMING_SRAMS),--macro-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

# Limits of the specification's clocking section: 100 ps of skew across the
# hierarchy, and 25 ps between the spine's boundary registers and a slice's
# port registers
# One session at a time: each holds about 7.5 GB with the whole design and
# its parasitics, beside a sign-off run of the top.
FLAT_TIMING := python3 scripts/check_flat_timing.py --threads $(FLAT_TIMING_THREADS) --jobs 1 \
  --skew-limit 100 --boundary-limit 25

.PHONY: flat-timing test-flat-timing

flat-timing:
	$(FLAT_TIMING) --top-run $(TOP_SIGNOFF_DIR) --block-run $(SLICE_SIGNOFF_DIR) \
	  --top chambeshi_are --block are_slice --blocks 8 --config signoff/chambeshi_are.toml \
	  $(FLAT_TIMING_SRAM_LIBS) --out $(FLAT_TIMING_DIR)/chambeshi_are

# Test cases
# A tile with an SRAM, under a nominal top and a bad one, each laid out and
# extracted as a sign-off run leaves it: layout/final.v and parasitics/SS.spef
# and FF.spef.
FLAT_CASES := $(FLAT_TIMING_DIR)/cases
FLAT_CASE_SCRIPTS := tests/cases/flat_timing_layout.tcl tests/cases/flat_timing_extract.tcl

# $(call flat_case,FOLDER,NETLIST,TOP,DIE,MACRO_SITES,TOP_LAYER,LEFS)
define flat_case
	rm -rf $(1) && mkdir -p $(1)
	CASE_DIR=$(1) CASE_NETLIST=$(2) CASE_TOP=$(3) CASE_DIE="$(4)" CASE_MACRO_SITES="$(5)" \
	  CASE_TOP_LAYER=$(6) CASE_LEFS="$(7)" \
	  $(LAYOUT) -no_splash -threads $(FLAT_TIMING_THREADS) -exit tests/cases/flat_timing_layout.tcl \
	  > $(1)/layout.log 2>&1 || { tail -20 $(1)/layout.log; exit 1; }
	CASE_DIR=$(1) CASE_LEFS="$(7)" \
	  openroad -no_splash -threads $(FLAT_TIMING_THREADS) -exit tests/cases/flat_timing_extract.tcl \
	  > $(1)/extract.log 2>&1 || { tail -20 $(1)/extract.log; exit 1; }
endef

$(FLAT_CASES)/tile/parasitics/FF.spef: tests/cases/flat_timing_tile.v $(FLAT_CASE_SCRIPTS)
	$(call flat_case,$(FLAT_CASES)/tile,$<,tile,25.344 60.48,14.976 8.64,M6,\
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef)

$(FLAT_CASES)/%/parasitics/FF.spef: tests/cases/flat_timing_%.v $(FLAT_CASES)/tile/parasitics/FF.spef
	$(call flat_case,$(FLAT_CASES)/$*,$<,pair,80.064 77.76,2.304 8.64 51.84 8.64,M7,$(FLAT_CASES)/tile/tile.lef)

FLAT_CASE_TIMING = $(FLAT_TIMING) --block-run $(FLAT_CASES)/tile --top pair --block tile --blocks 2 \
  --mode func=tests/cases/flat_timing_pair.sdc \
  --macro-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# The nominal top must pass, the bad one fail on each of its faults, and a
# missing netlist must stop the check before any timing
test-flat-timing: $(FLAT_CASES)/pair/parasitics/FF.spef $(FLAT_CASES)/pair_bad/parasitics/FF.spef
	$(FLAT_CASE_TIMING) --top-run $(FLAT_CASES)/pair --out $(FLAT_CASES)/pair/timing
	$(call ci_case,flat_timing_bad,$(FLAT_CASE_TIMING) --top-run $(FLAT_CASES)/pair_bad \
	  --out $(FLAT_CASES)/pair_bad/timing,"func/SS: setup worst slack" "func/SS: hold worst slack" \
	  "func/FF: hold worst slack" "func/SS: core clock skew" "func/SS: boundary skew" "func/FF: boundary skew")
	$(call ci_case,flat_timing_missing,$(FLAT_CASE_TIMING) --top-run tests/cases \
	  --out $(FLAT_CASES)/missing,"tests/cases/layout/final.v is missing")
