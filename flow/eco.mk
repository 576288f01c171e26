# ============================================================================
# eco.mk   Release 1.1 base build and the top-level ECO
# ============================================================================

# Release 1.1 is rebuilt by its own Makefile from a clone at its commit, in
# a build folder of its own. Its GDS, and the strip's netlist and SPEF,
# must equal what run r13 recorded before the ECO may start.
BASE_COMMIT := 69dc733
BASE_RECORD := runs/r13_release_files.rst
BASE_SRC    := $(BUILD)/base/src
BASE_BUILD  := $(BASE_SRC)/build
BASE_FILES  := mxu_strip/mxu_strip.gds mxu_strip/mxu_strip.v mxu_strip/mxu_strip.spef mxu_tile/mxu_tile.gds

# The release's own targets, at its own thread counts, so that the base
# comes out byte for byte as it did then
BASE_TARGETS := mxu_strip-gds strip-views mxu_tile-final mxu_tile-gds

.PHONY: base base-check base-check-selftest strip-unchanged eco-patch eco-patch-check

$(BASE_SRC)/.commit:
	rm -rf $(BASE_SRC)
	git clone --quiet --no-checkout $(CURDIR) $(BASE_SRC)
	git -C $(BASE_SRC) checkout --quiet --detach $(BASE_COMMIT)
	git -C $(BASE_SRC) rev-parse HEAD > $@

base: $(BASE_SRC)/.commit
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u BUILD -u PNR_THREADS -u JOBS \
	  $(MAKE) --no-print-directory -C $(BASE_SRC) $(BASE_TARGETS)

$(BUILD)/base/checked: base $(BASE_RECORD) scripts/base_check.py
	$(PYTHON) scripts/base_check.py $(BASE_RECORD) $(BASE_BUILD) $(BASE_FILES)
	touch $@

base-check: $(BUILD)/base/checked

# A record with one altered digest must stop the ECO
BASE_FAULT := $(BUILD)/ci/faults/base_record.rst

base-check-selftest: $(BUILD)/base/checked
	@mkdir -p $(dir $(BASE_FAULT))
	$(PYTHON) tests/faults/alter_record_digest.py $(BASE_RECORD) mxu_tile/mxu_tile.gds $(BASE_FAULT)
	@if $(PYTHON) scripts/base_check.py $(BASE_FAULT) $(BASE_BUILD) $(BASE_FILES) > $(BASE_FAULT).log 2>&1; then \
	  echo "fault base record: NOT caught, see $(BASE_FAULT).log"; exit 1; fi
	@grep -q 'FAIL mxu_tile/mxu_tile.gds' $(BASE_FAULT).log \
	  || { echo "fault base record: failed for another reason, see $(BASE_FAULT).log"; exit 1; }
	@grep 'FAIL' $(BASE_FAULT).log
	@echo "fault base record: caught"

# The strips of the release are rebuilt by this checkout's flow and must
# equal release 1.1's
strip-unchanged: mxu_strip-gds mxu_strip-final
	$(PYTHON) scripts/base_check.py $(BASE_RECORD) $(BUILD) \
	  mxu_strip/mxu_strip.gds mxu_strip/mxu_strip.v mxu_strip/mxu_strip.spef

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# Written from the base's synthesis and this checkout's, and committed; the
# check regenerates it and compares
ECO_PATCH ?= eco/nonfinite_patch.tcl

eco-patch: $(BUILD)/base/checked $(BUILD)/mxu_tile/synth/mxu_tile.v
	$(PYTHON) eco/make_patch.py $(BASE_BUILD)/mxu_tile/synth/mxu_tile.v \
	  $(BUILD)/mxu_tile/synth/mxu_tile.v $(ECO_PATCH) $(BUILD)/mxu_tile/reports/eco_patch.rpt

eco-patch-check: $(BUILD)/base/checked $(BUILD)/mxu_tile/synth/mxu_tile.v
	@mkdir -p $(BUILD)/mxu_tile/reports
	$(PYTHON) eco/make_patch.py $(BASE_BUILD)/mxu_tile/synth/mxu_tile.v \
	  $(BUILD)/mxu_tile/synth/mxu_tile.v $(BUILD)/mxu_tile/reports/eco_patch.tcl \
	  $(BUILD)/mxu_tile/reports/eco_patch.rpt
	sed -n '/^[^#]/,$$p' $(ECO_PATCH) | diff - <(sed -n '/^[^#]/,$$p' $(BUILD)/mxu_tile/reports/eco_patch.tcl)

# A copy of the patch with one gate of another function must fail the check
PATCH_FAULT := $(BUILD)/ci/faults/nonfinite_patch.tcl

.PHONY: eco-patch-check-selftest
eco-patch-check-selftest: $(BUILD)/base/checked $(BUILD)/mxu_tile/synth/mxu_tile.v
	@mkdir -p $(dir $(PATCH_FAULT))
	sed '0,/ OR2x2_ASAP7_75t_L /s// AND2x2_ASAP7_75t_L /' \
	  $(ECO_PATCH) > $(PATCH_FAULT)
	@if cmp -s $(ECO_PATCH) $(PATCH_FAULT); then echo "fault patch: not planted"; exit 1; fi
	@if $(MAKE) --no-print-directory eco-patch-check ECO_PATCH=$(PATCH_FAULT) > $(PATCH_FAULT).log 2>&1; then \
	  echo "fault patch: NOT caught, see $(PATCH_FAULT).log"; exit 1; fi
	@grep -q 'AND2x2_ASAP7_75t_L' $(PATCH_FAULT).log \
	  || { echo "fault patch: failed for another reason, see $(PATCH_FAULT).log"; exit 1; }
	@echo "fault patch: caught"

# ----------------------------------------------------------------------------
# ECO stage on the base's routed top level
# ----------------------------------------------------------------------------

ECO_OUTPUTS := $(BUILD)/mxu_tile/6_final.odb $(BUILD)/mxu_tile/6_final.def \
  $(BUILD)/mxu_tile/final/mxu_tile.def $(BUILD)/mxu_tile/final/mxu_tile.v \
  $(BUILD)/mxu_tile/final/mxu_tile.spef $(BUILD)/mxu_tile/4_cts_scan_chains.txt

$(BUILD)/mxu_tile/eco.sha: STAMP_COMMAND = $(PNR_CMD) eco $(LAYOUT_CORNERS)
$(BUILD)/mxu_tile/eco.sha: $(BUILD)/base/checked $(ECO_PATCH) flow/eco.tcl flow/settings.tcl \
    flow/stage_reports.tcl flow/clock_layers.tcl $(TRUNK_ROUTING_HOOK) $(ROUTED_REPAIR_HOOK) \
    $(ROUTE_CLEANUP_HOOK) $(WIRING_CHECK_HOOK) constraints/mxu_tile.sdc $(STRIP_VIEWS) \
    $(BUILD)/mxu_strip/final/mxu_strip.ff.lib FORCE
	$(content_stamp)

$(ECO_OUTPUTS) &: $(BUILD)/mxu_tile/eco.sha
	@mkdir -p $(BUILD)/mxu_tile/logs
	LEVEL=mxu_tile BUILD_DIR=$(BUILD)/mxu_tile THREADS=$(PNR_THREADS) CORNERS="$(LAYOUT_CORNERS)" \
	  BASE_ODB=$(BASE_BUILD)/mxu_tile/6_final.odb BASE_CHAINS=$(BASE_BUILD)/mxu_tile/4_cts_scan_chains.txt \
	  PATCH=$(ECO_PATCH) TRUNK_ROUTING_HOOK=$(TRUNK_ROUTING_HOOK) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
	  ROUTE_CLEANUP_HOOK=$(ROUTE_CLEANUP_HOOK) WIRING_CHECK_HOOK=$(WIRING_CHECK_HOOK) \
	  $(PNR_CMD) flow/eco.tcl > $(BUILD)/mxu_tile/logs/6_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/mxu_tile/logs/6_eco.log; exit 1; }
	@cat $(BUILD)/mxu_tile/reports/6_final_summary.rpt

.PHONY: mxu_tile-eco
mxu_tile-eco: $(ECO_OUTPUTS)

# The top's cells by class start from release 1.1's synthesis and placement,
# with the ECO's own cells as a class of their own
SYNTH_NETLIST_mxu_tile := $(BASE_BUILD)/mxu_tile/synth/mxu_tile.v
PLACED_DEF_mxu_tile    := $(BASE_BUILD)/mxu_tile/3_place.def
ECO_CELLS_mxu_tile     := $(BUILD)/mxu_tile/reports/eco_added_cells.txt

# Picture of the top with the ECO's cells marked, and nothing else of the
# standard cells drawn
$(BUILD)/mxu_tile/6_final_eco.png: $(BUILD)/mxu_tile/6_final.def scripts/layout_picture.tcl
	DEF=$< PICTURE=$@ PICTURE_WIDTH=800 MARKED=$(BUILD)/mxu_tile/reports/eco_added_cells.txt \
	  LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
	    $(PLATFORM_LEF)/fakeram_32x46.lef $(PLATFORM_LEF)/fakeram7_64x256.lef \
	    $(BUILD)/mxu_strip/final/mxu_strip.lef" \
	  $(VIEWER_CMD) scripts/layout_picture.tcl > $(BUILD)/mxu_tile/logs/6_final_eco_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/mxu_tile/logs/6_final_eco_picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(BUILD)/mxu_tile/6_final_eco.png

# ----------------------------------------------------------------------------
# Frozen start of the strip
# ----------------------------------------------------------------------------

# The sign-off command refuses a [frozen] start that is byte for byte the
# final layout, which an unchanged strip's is. The strip's start is release
# 1.1's final DEF as OpenROAD writes it after reading it: the same layout,
# with its region groups printed in another order.
BASE_STRIP_START := $(BUILD)/base/start/mxu_strip.def

$(BASE_STRIP_START): $(BUILD)/base/checked scripts/def_rewrite.tcl
	@mkdir -p $(dir $@)
	DEF=$(BASE_BUILD)/mxu_strip/6_final.def OUTPUT=$@ \
	  LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeram7_64x21.lef" \
	  $(VIEWER_CMD) scripts/def_rewrite.tcl > $(BUILD)/base/start/mxu_strip.log 2>&1 \
	  || { tail -20 $(BUILD)/base/start/mxu_strip.log; exit 1; }
	@if cmp -s $@ $(BASE_BUILD)/mxu_strip/6_final.def; then \
	  echo "base start: the rewritten DEF equals the original"; rm -f $@; exit 1; fi
