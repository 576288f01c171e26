# ============================================================================
# Makefile   Build, test and sign-off of flatbill-mxu
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 4
BUILD   := build
LEVELS  := mxu_strip mxu_tile

# Installed flow that holds the ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/own_checks.mk

.PHONY: all test model-test cases cases-check bench check-sdc check-sdc-selftest signoff release clean

all: test

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Function: RTL bench under the sign-off command, one output folder a level
# ----------------------------------------------------------------------------

# The levels run side by side, and each level's output is printed whole
# when it ends
bench:
	$(MAKE) --no-print-directory -j 2 --keep-going --output-sync=target \
	  $(LEVELS:%=$(BUILD)/signoff/%.function/done)

$(BUILD)/signoff/%.function/done: FORCE
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/$*.function
	touch $@

# ----------------------------------------------------------------------------
# Constraints read on both placed levels in every mode and corner
# ----------------------------------------------------------------------------

KIT_LIB         := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SDC_CHECK       := sta -no_init -exit scripts/check_sdc.tcl
SDC_STRIP_MODEL := $(BUILD)/mxu_strip/final/mxu_strip.ss.lib

# Each session reads the SLVT views of its own corner only. The views of the
# other corners add nothing that the check looks at, and took most of the
# time of every session.
SLVT_LIBS_slow    := $(wildcard $(KIT_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)
SLVT_LIBS_typical := $(wildcard $(KIT_LIB)/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*)
SLVT_LIBS_fast    := $(wildcard $(KIT_LIB)/asap7sc7p5t_*_SLVT_FF_nldm_*.lib*)

# The layout mode is read at the slow corner alone
SDC_ROLES         := slow typical fast
SDC_MODES_slow    := func shift layout
SDC_MODES_typical := func shift
SDC_MODES_fast    := func shift

# The top reads the strip's SS model at every corner, because the check
# looks at what the constraints reach and not at delays
SDC_MODELS_mxu_strip :=
SDC_MODELS_mxu_tile  := $(SDC_STRIP_MODEL)

SDC_RUNS  := $(foreach level,$(LEVELS),$(SDC_ROLES:%=check-sdc.$(level).%))
SDC_LEVEL  = $(basename $*)
SDC_ROLE   = $(subst .,,$(suffix $*))

# Levels and corners run side by side, each in a work folder of its own,
# because every run writes its mended copy of the SEQ view there
check-sdc: $(BUILD)/mxu_strip/3_place.v $(BUILD)/mxu_tile/3_place.v $(SDC_STRIP_MODEL)
	$(MAKE) --no-print-directory -j $(JOBS) --keep-going --output-sync=target $(SDC_RUNS)

.PHONY: $(SDC_RUNS)
$(SDC_RUNS): check-sdc.%:
	@CHECK_TOP=$(SDC_LEVEL) CHECK_NETLIST=$(BUILD)/$(SDC_LEVEL)/3_place.v \
	  CHECK_MODES="$(SDC_MODES_$(SDC_ROLE))" CHECK_ROLES=$(SDC_ROLE) CHECK_WORK=$(BUILD)/ci/check_sdc/$* \
	  CHECK_LIBS="$(SLVT_LIBS_$(SDC_ROLE)) $(SDC_MODELS_$(SDC_LEVEL))" $(SDC_CHECK)

# A copy of the top SDC whose reset bound ends at the synchronizers must
# fail in shift on the seven endpoints that the bypassed resets reach
SDC_FAULT      := $(BUILD)/ci/faults/mxu_tile.reset_bound.sdc
SDC_FAULT_LOG  := $(BUILD)/ci/faults/mxu_tile.reset_bound.log
SDC_FAULT_ENDS := u_strip0/rst_n u_strip1/rst_n u_strip2/rst_n u_strip3/rst_n \
                  u_act_load.release_early u_cmd_queue.release_early u_wgt_dist.release_early

# A copy of the strip's netlist whose first spare flop has an undriven clock
# must fail, since only a tied clock pin may stay unclocked
SPARE_CLOCK_FAULT := $(BUILD)/ci/faults/mxu_strip.spare_clock

check-sdc-selftest: $(BUILD)/mxu_tile/3_place.v $(BUILD)/mxu_strip/3_place.v $(SDC_STRIP_MODEL)
	tclsh tests/faults/narrow_reset_bound.tcl constraints/mxu_tile.sdc $(SDC_FAULT)
	@status=0; \
	  CHECK_TOP=mxu_tile CHECK_NETLIST=$< CHECK_SDC=$(SDC_FAULT) CHECK_MODES=shift CHECK_ROLES=slow \
	    CHECK_WORK=$(BUILD)/ci/check_sdc CHECK_LIBS="$(SLVT_LIBS_slow) $(SDC_STRIP_MODEL)" \
	    $(SDC_CHECK) > $(SDC_FAULT_LOG) 2>&1 || status=$$?; \
	  grep -E '^  |^check_sdc: FAIL' $(SDC_FAULT_LOG); \
	  if [ $$status -eq 0 ]; then echo "fault mxu_tile reset bound: NOT caught, see $(SDC_FAULT_LOG)"; exit 1; fi; \
	  for end in $(SDC_FAULT_ENDS); do \
	    grep -qF "unconstrained endpoints.: $$end" $(SDC_FAULT_LOG) \
	      || { echo "fault mxu_tile reset bound: $$end not listed, see $(SDC_FAULT_LOG)"; exit 1; }; \
	  done; \
	  echo "fault mxu_tile reset bound: caught"
	$(PYTHON) tests/faults/float_spare_clock.py $(BUILD)/mxu_strip/3_place.v $(SPARE_CLOCK_FAULT).v
	@status=0; \
	  CHECK_TOP=mxu_strip CHECK_NETLIST=$(SPARE_CLOCK_FAULT).v CHECK_MODES=func CHECK_ROLES=slow \
	    CHECK_WORK=$(BUILD)/ci/check_sdc CHECK_LIBS="$(SLVT_LIBS_slow)" \
	    $(SDC_CHECK) > $(SPARE_CLOCK_FAULT).log 2>&1 || status=$$?; \
	  grep -E '^  |^check_sdc: FAIL' $(SPARE_CLOCK_FAULT).log; \
	  if [ $$status -eq 0 ] || ! grep -q 'unclocked.*spare_.*/CLK' $(SPARE_CLOCK_FAULT).log; then \
	    echo "fault mxu_strip spare clock undriven: NOT caught, see $(SPARE_CLOCK_FAULT).log"; exit 1; fi; \
	  echo "fault mxu_strip spare clock undriven: caught"

# ----------------------------------------------------------------------------
# Feed points of the top grid, one a bump, generated from the top's DEF
# ----------------------------------------------------------------------------

.PHONY: bumps bumps-check

bumps: $(BUILD)/mxu_tile/final/mxu_tile.def
	$(PYTHON) scripts/bump_sources.py $< signoff/mxu_tile.bumps.toml

bumps-check: $(BUILD)/mxu_tile/final/mxu_tile.def
	@mkdir -p $(BUILD)/ci
	$(PYTHON) scripts/bump_sources.py $< $(BUILD)/ci/mxu_tile.bumps.toml
	cmp $(BUILD)/ci/mxu_tile.bumps.toml signoff/mxu_tile.bumps.toml

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout, then the project's checks
# ----------------------------------------------------------------------------

FINAL_NETLISTS := NETLIST_mxu_strip=$(BUILD)/mxu_strip/final/mxu_strip.v \
                  NETLIST_mxu_tile=$(BUILD)/mxu_tile/final/mxu_tile.v \
                  CHAINS_mxu_strip=$(BUILD)/mxu_strip/4_cts_scan_chains.txt \
                  CHAINS_mxu_tile=$(BUILD)/mxu_tile/4_cts_scan_chains.txt

.PHONY: signoff-strip signoff-tile scan-shift-final xcheck-final

signoff-strip: mxu_strip-gds strip-views
	$(SIGNOFF) run signoff/mxu_strip.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mxu_strip

# The top's sign-off compares its final netlist with a synthesis of the
# current RTL, which the metal-only change's build does not otherwise make
signoff-tile: mxu_tile-gds mxu_tile-synth bumps-check
	$(SIGNOFF) run signoff/mxu_tile.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mxu_tile

scan-shift-final: mxu_strip-final mxu_tile-final
	$(MAKE) --no-print-directory scan-shift $(FINAL_NETLISTS)

xcheck-final: mxu_strip-final mxu_tile-final
	$(MAKE) --no-print-directory xcheck-netlist $(FINAL_NETLISTS)

SIGNOFF_CHECKS := base-check base-check-selftest strip-unchanged strip-unchanged-selftest mxu_tile-eco eco-check \
                  eco-check-selftest eco-masks eco-picture \
                  signoff-strip signoff-tile spare-check spare-check-selftest pin-compare \
                  pin-compare-selftest check-clock-layers flat-timing strip-edges \
                  check-vt-util cell-classes hold-classes ir-summary scan-shift-final xcheck \
                  xcheck-final own-checks-faults

signoff:
	scripts/run_checks.sh $(SIGNOFF_CHECKS)

# Release: the sign-off command with its release bars, where nothing may be
# open, then the hand-off views
release:
	SIGNOFF_FLAGS=--release scripts/run_checks.sh $(SIGNOFF_CHECKS) handoff \
	  handoff-sdc-check-selftest handoff-record-selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three lanes run side by side: the short checks, the function groups of
# both levels, and the layout with the checks that read it. A check that
# reads a layout stage must follow the check that builds it in its lane,
# because two make runs must never build the same file.
CI_SHORT  := model-test cases-check unit nonfinite-selftest bench-selftest xcheck skid-check skid-check-selftest \
             ring-map-selftest run-checks-selftest
CI_BENCH  := bench
CI_LAYOUT := mxu_strip-place strip-views mxu_tile-place check-sdc check-sdc-selftest \
             check-floorplan scan-shift-mxu_strip equiv early
CI_CHECKS := $(CI_SHORT) $(CI_BENCH) $(CI_LAYOUT)
CI_LOGS   := $(BUILD)/ci/logs

comma := ,
empty :=
space := $(empty) $(empty)
lane   = $(subst $(space),$(comma),$(strip $(1)))

test:
	CHECK_LOGS=$(CI_LOGS) scripts/run_checks.sh --lanes \
	  $(call lane,$(CI_SHORT)) $(call lane,$(CI_BENCH)) $(call lane,$(CI_LAYOUT))

# The same checks one after the other, to time each alone
test-serial:
	scripts/run_checks.sh $(CI_CHECKS)

# A lane with a failing check must fail the run, print the check's log
# whole and still run the rest of its lane
RUN_CHECKS_FAULT := $(BUILD)/ci/faults/run_checks

.PHONY: test-serial run-checks-selftest planted-failure
planted-failure:
	@echo "planted failure: this check fails on purpose"; exit 3

planted-pass-%:
	@echo "planted pass $*"

run-checks-selftest:
	@rm -rf $(RUN_CHECKS_FAULT) && mkdir -p $(RUN_CHECKS_FAULT)
	@if CHECK_LOGS=$(RUN_CHECKS_FAULT)/logs scripts/run_checks.sh --lanes planted-failure,planted-pass-1 planted-pass-2 \
	    > $(RUN_CHECKS_FAULT)/run.log 2>&1; then \
	  echo "fault run_checks: a failed check passed the run, see $(RUN_CHECKS_FAULT)/run.log"; exit 1; fi
	@grep -qx '=== FAIL: planted-failure ([0-9]* s)' $(RUN_CHECKS_FAULT)/run.log \
	  && grep -qx 'planted failure: this check fails on purpose' $(RUN_CHECKS_FAULT)/run.log \
	  && grep -qx 'failed: planted-failure' $(RUN_CHECKS_FAULT)/run.log \
	  && grep -qx 'checks: 2 passed, 1 failed' $(RUN_CHECKS_FAULT)/run.log \
	  || { echo "fault run_checks: not reported as expected, see $(RUN_CHECKS_FAULT)/run.log"; exit 1; }
	@echo "fault run_checks: caught"

clean:
	rm -rf $(BUILD)/*

FORCE:
