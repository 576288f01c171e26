# ============================================================================
# Makefile   Build, test and sign-off of flatbill-mxu
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 4
BUILD   := build
LEVELS  := mxu_strip mxu_tile

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/own_checks.mk

.PHONY: all test model-test cases cases-check bench check-sdc signoff clean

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

bench: $(LEVELS:%=$(BUILD)/signoff/%.function/done)

$(BUILD)/signoff/%.function/done: FORCE
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/$*.function
	touch $@

# ----------------------------------------------------------------------------
# Constraints read on the placed strip in every mode and corner
# ----------------------------------------------------------------------------

KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLVT_LIBS := $(wildcard $(KIT_LIB)/asap7sc7p5t_*_SLVT_*_nldm_*.lib*)

check-sdc: $(BUILD)/mxu_strip/3_place.v
	CHECK_TOP=mxu_strip CHECK_NETLIST=$< CHECK_WORK=$(BUILD)/ci/check_sdc \
	  CHECK_LIBS="$(SLVT_LIBS)" sta -no_init -exit scripts/check_sdc.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CHECKS := model-test cases-check unit xcheck bench mxu_strip-place check-sdc \
             check-floorplan scan-shift-mxu_strip equiv early

test:
	scripts/run_checks.sh $(CI_CHECKS)

clean:
	rm -rf $(BUILD)/*

FORCE:
