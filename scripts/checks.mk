# ============================================================================
# checks.mk   Floorplan, equivalence and early sign-off checks
# ============================================================================

CHECK_CMD ?= openroad -no_splash -exit
CHECK_DIR := $(BUILD)/ci

STRIP_PLACED := $(BUILD)/mxu_strip/3_place.def
TILE_PLACED  := $(BUILD)/mxu_tile/3_place.def

.PHONY: check-floorplan check-floorplan-tile check-floorplan-selftest \
        equiv equiv-tile equiv-selftest early

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# $(1) level, $(2) placed DEF, $(3) log, $(4) further settings
define floorplan_check
	@mkdir -p $(dir $(3))
	@status=0; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLACED_DEF=$(2) $(4) \
	  $(CHECK_CMD) scripts/check_floorplan.tcl > $(3) 2>&1 || status=$$?; \
	  grep '^check_floorplan:' $(3); \
	  if [ $$status -ne 0 ] && ! grep -q '^check_floorplan: $(1) FAIL' $(3); then \
	    tail -5 $(3); echo "check_floorplan: $(1) did not run to its end (exit $$status)"; fi; \
	  exit $$status
endef

check-floorplan: $(STRIP_PLACED) $(BUILD)/mxu_strip/2_floorplan.def
	$(call floorplan_check,mxu_strip,$(STRIP_PLACED),$(CHECK_DIR)/floorplan/mxu_strip.log,FLOORPLAN_DEF=$(BUILD)/mxu_strip/2_floorplan.def)
ifneq ($(wildcard $(TILE_PLACED)),)
	$(call floorplan_check,mxu_tile,$(TILE_PLACED),$(CHECK_DIR)/floorplan/mxu_tile.log)
endif

check-floorplan-tile: $(TILE_PLACED)
	$(call floorplan_check,mxu_tile,$(TILE_PLACED),$(CHECK_DIR)/floorplan/mxu_tile.log)

# Each fault is a copy of the placed DEF with one error, and passes only if
# the check fails on it with the expected item
FLOORPLAN_FAULTS_mxu_strip := rotate_macro:macro move_pin:pins
FLOORPLAN_FAULTS_mxu_tile  := keepout_cell:keepout pin_side:pins
FAULT_LEVELS := mxu_strip $(if $(wildcard $(TILE_PLACED)),mxu_tile)

check-floorplan-selftest: $(STRIP_PLACED) $(BUILD)/mxu_strip/2_floorplan.def
	@mkdir -p $(CHECK_DIR)/faults
	@failed=0; \
	for level in $(FAULT_LEVELS); do \
	  [ $$level = mxu_strip ] && faults="$(FLOORPLAN_FAULTS_mxu_strip)" || faults="$(FLOORPLAN_FAULTS_mxu_tile)"; \
	  for entry in $$faults; do \
	    fault=$${entry%%:*}; item=$${entry##*:}; \
	    copy=$(CHECK_DIR)/faults/$$level.$$fault.def; \
	    log=$(CHECK_DIR)/faults/$$level.$$fault.log; \
	    LEVEL=$$level BUILD_DIR=$(BUILD)/$$level FAULT=$$fault \
	      DEF_IN=$(BUILD)/$$level/3_place.def DEF_OUT=$$copy \
	      $(CHECK_CMD) tests/faults/floorplan_fault.tcl > $$log.edit 2>&1 \
	      || { tail -5 $$log.edit; failed=1; continue; }; \
	    status=0; \
	    LEVEL=$$level BUILD_DIR=$(BUILD)/$$level PLACED_DEF=$$copy \
	      FLOORPLAN_DEF=$(BUILD)/$$level/2_floorplan.def \
	      SCAN_REPORT=$(BUILD)/$$level/scan_chains.txt \
	      $(CHECK_CMD) scripts/check_floorplan.tcl > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^check_floorplan: FAIL $$item:" $$log; then \
	      echo "fault $$level $$fault: caught"; grep "^check_floorplan: FAIL" $$log | sed 's/^/  /'; \
	    else \
	      echo "fault $$level $$fault: NOT caught (exit $$status), see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The placement stage writes the netlist beside its database
$(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	@test -f $@ && test ! $< -nt $@ \
	  || { echo "$@ is missing or older than $<: rerun the placement"; exit 1; }

equiv: $(BUILD)/mxu_strip/3_place.v
	$(EQUIV_CMD) mxu_strip $< $(CHECK_DIR)/equiv/mxu_strip

equiv-tile: $(BUILD)/mxu_tile/synth/mxu_tile.v
	$(EQUIV_CMD) mxu_tile $< $(CHECK_DIR)/equiv/mxu_tile

# One gate of a copy of the netlist is changed, and the check must find the
# difference
equiv-selftest: $(BUILD)/mxu_strip/3_place.v
	tclsh tests/faults/change_gate.tcl $< $(CHECK_DIR)/faults/mxu_strip.gate.v
	@status=0; \
	  $(EQUIV_CMD) mxu_strip $(CHECK_DIR)/faults/mxu_strip.gate.v \
	    $(CHECK_DIR)/equiv/mxu_strip.gate || status=$$?; \
	  if [ $$status -eq $(EQUIV_EXIT_DIFFERENT) ]; then \
	    echo "fault mxu_strip gate: caught"; \
	  else \
	    echo "fault mxu_strip gate: NOT caught (exit $$status)"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

# The top is judged on its placed DEF once it exists, else on its netlist.
# Both levels run side by side, and either failing fails the target.
EARLY_INPUT_mxu_strip = $(STRIP_PLACED)
EARLY_INPUT_mxu_tile  = $(firstword $(wildcard $(TILE_PLACED)) $(BUILD)/mxu_tile/synth/mxu_tile.v)

early: $(STRIP_PLACED) $(BUILD)/mxu_tile/synth/mxu_tile.v
	$(MAKE) --no-print-directory -j 2 --keep-going --output-sync=target \
	  $(LEVELS:%=$(BUILD)/signoff/%.early/done)

$(BUILD)/signoff/%.early/done: FORCE
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_INPUT_$*) --out $(BUILD)/signoff/$*.early -j $(JOBS)
	touch $@
