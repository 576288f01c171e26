# ============================================================================
# eco.mk   Release 1.3 base build and the top's metal-only ECO
# ============================================================================

# Release 1.3 is rebuilt by its own Makefile from a clone at its commit, in
# a build folder of its own. Its GDS and netlists must equal what run r18
# recorded before the ECO may start.
BASE_COMMIT := 0e0b27b
BASE_RECORD := runs/r18_release_files.rst
BASE_SRC    := $(BUILD)/base/src
BASE_BUILD  := $(BASE_SRC)/build
BASE_FILES  := mxu_strip/mxu_strip.gds mxu_strip/mxu_strip.v mxu_tile/mxu_tile.gds mxu_tile/mxu_tile.v

# The release's own targets at its own thread count, so that the base
# comes out byte for byte as it did then
BASE_TARGETS := mxu_strip-gds strip-views build/mxu_tile/6_final.odb mxu_tile-gds

.PHONY: base base-check base-check-selftest strip-unchanged strip-unchanged-selftest mxu_tile-eco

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

# The strip is rebuilt by this checkout's flow from its unchanged RTL, and
# its layout and views must equal release 1.3's
STRIP_FILES_RECORDED := mxu_strip/mxu_strip.gds mxu_strip/mxu_strip.v mxu_strip/mxu_strip.spef \
  mxu_strip/mxu_strip.lef mxu_strip/mxu_strip.ss.lib mxu_strip/mxu_strip.tt.lib mxu_strip/mxu_strip.ff.lib

strip-unchanged: mxu_strip-gds strip-views
	$(PYTHON) scripts/base_check.py $(BASE_RECORD) $(BUILD) $(STRIP_FILES_RECORDED)

STRIP_FAULT := $(BUILD)/ci/faults/strip_record.rst

strip-unchanged-selftest: mxu_strip-gds strip-views
	@mkdir -p $(dir $(STRIP_FAULT))
	$(PYTHON) tests/faults/alter_record_digest.py $(BASE_RECORD) mxu_strip/mxu_strip.spef $(STRIP_FAULT)
	@if $(PYTHON) scripts/base_check.py $(STRIP_FAULT) $(BUILD) $(STRIP_FILES_RECORDED) > $(STRIP_FAULT).log 2>&1; then \
	  echo "fault strip record: NOT caught, see $(STRIP_FAULT).log"; exit 1; fi
	@grep -q 'FAIL mxu_strip/mxu_strip.spef' $(STRIP_FAULT).log \
	  || { echo "fault strip record: failed for another reason, see $(STRIP_FAULT).log"; exit 1; }
	@echo "fault strip record: caught"

# ----------------------------------------------------------------------------
# ECO stage on the base's routed top level
# ----------------------------------------------------------------------------

ECO_FILE   ?= eco/near_overflow.eco
ECO_LAYERS ?= M2-M4

# The one leg of the set that no spare can repeat takes the upper layers
ECO_LONG_NETS   ?= eco_large_set_n4
ECO_LONG_LAYERS ?= M2-M7
ECO_DIR    := $(BUILD)/mxu_tile/eco

ECO_OUTPUTS := $(BUILD)/mxu_tile/6_final.odb $(BUILD)/mxu_tile/6_final.def \
  $(BUILD)/mxu_tile/final/mxu_tile.def $(BUILD)/mxu_tile/final/mxu_tile.v \
  $(BUILD)/mxu_tile/final/mxu_tile.spef $(BUILD)/mxu_tile/4_cts_scan_chains.txt

$(BUILD)/mxu_tile/eco.sha: STAMP_COMMAND = $(PNR_CMD) eco $(LAYOUT_CORNERS) $(ECO_LAYERS) $(ECO_LONG_NETS) $(ECO_LONG_LAYERS)
$(BUILD)/mxu_tile/eco.sha: $(BUILD)/base/checked $(ECO_FILE) flow/eco_connect.tcl flow/eco_route.tcl \
    flow/eco_finish.tcl scripts/def_splice.py flow/settings.tcl flow/stage_reports.tcl \
    flow/clock_layers.tcl $(WIRING_CHECK_HOOK) constraints/mxu_tile.sdc $(STRIP_VIEWS) \
    $(BUILD)/mxu_strip/final/mxu_strip.ff.lib FORCE
	$(content_stamp)

# Three sessions: the connections on the base's database, the route of the
# changed nets in a scratch session, and the database with its views
$(ECO_OUTPUTS) &: $(BUILD)/mxu_tile/eco.sha
	@rm -rf $(ECO_DIR)
	@mkdir -p $(ECO_DIR) $(BUILD)/mxu_tile/logs
	LEVEL=mxu_tile BUILD_DIR=$(BUILD)/mxu_tile THREADS=$(PNR_THREADS) \
	  BASE_ODB=$(BASE_BUILD)/mxu_tile/6_final.odb BASE_CHAINS=$(BASE_BUILD)/mxu_tile/4_cts_scan_chains.txt \
	  ECO_FILE=$(ECO_FILE) $(PNR_CMD) flow/eco_connect.tcl > $(BUILD)/mxu_tile/logs/6_eco_connect.log 2>&1 \
	  || { tail -20 $(BUILD)/mxu_tile/logs/6_eco_connect.log; exit 1; }
	LEVEL=mxu_tile BUILD_DIR=$(BUILD)/mxu_tile THREADS=$(PNR_THREADS) ECO_LAYERS=$(ECO_LAYERS) \
	  ECO_LONG_NETS="$(ECO_LONG_NETS)" ECO_LONG_LAYERS=$(ECO_LONG_LAYERS) \
	  $(PNR_CMD) flow/eco_route.tcl > $(BUILD)/mxu_tile/logs/6_eco_route.log 2>&1 \
	  || { tail -20 $(BUILD)/mxu_tile/logs/6_eco_route.log; exit 1; }
	grep -v -w -F -f <(printf '%s\n' $(ECO_LONG_NETS)) $(ECO_DIR)/changed_nets.txt > $(ECO_DIR)/short_nets.txt
	printf '%s\n' $(ECO_LONG_NETS) > $(ECO_DIR)/long_nets.txt
	$(PYTHON) scripts/def_splice.py $(ECO_DIR)/connected.def $(ECO_DIR)/routed_long.def \
	  $(ECO_DIR)/long_nets.txt $(ECO_DIR)/routed_long_only.def
	$(PYTHON) scripts/def_splice.py $(ECO_DIR)/routed_long_only.def $(ECO_DIR)/routed_scratch.def \
	  $(ECO_DIR)/short_nets.txt $(ECO_DIR)/routed.def
	LEVEL=mxu_tile BUILD_DIR=$(BUILD)/mxu_tile THREADS=$(PNR_THREADS) CORNERS="$(LAYOUT_CORNERS)" \
	  WIRING_CHECK_HOOK=$(WIRING_CHECK_HOOK) \
	  $(PNR_CMD) flow/eco_finish.tcl > $(BUILD)/mxu_tile/logs/6_eco_finish.log 2>&1 \
	  || { tail -20 $(BUILD)/mxu_tile/logs/6_eco_finish.log; exit 1; }
	cp $(BASE_BUILD)/mxu_tile/spares_inserted.txt $(BASE_BUILD)/mxu_tile/spare_groups.txt $(BUILD)/mxu_tile/
	@cat $(BUILD)/mxu_tile/reports/6_final_summary.rpt

mxu_tile-eco: $(ECO_OUTPUTS)

# The top's cells by class start from release 1.3's synthesis and placement
SYNTH_NETLIST_mxu_tile := $(BASE_BUILD)/mxu_tile/synth/mxu_tile.v
PLACED_DEF_mxu_tile    := $(BASE_BUILD)/mxu_tile/3_place.def

# Masks that the change re-cuts: the routing and cut layers whose wiring
# differs from the base's, with the nets and shapes on each
.PHONY: eco-masks
eco-masks: $(BUILD)/mxu_tile/final/mxu_tile.def $(BUILD)/base/checked
	$(PYTHON) scripts/mask_changes.py $(BASE_BUILD)/mxu_tile/final/mxu_tile.def \
	  $(BUILD)/mxu_tile/final/mxu_tile.def $(BUILD)/mxu_tile/reports/eco_masks.rpt

# Picture of the top with the used spares (larger marks), the unused ones
# and the changed nets' wires, and nothing else of the standard cells
ECO_PICTURE := $(BUILD)/mxu_tile/6_final_eco.png

$(ECO_PICTURE): $(BUILD)/mxu_tile/final/mxu_tile.def $(ECO_FILE) scripts/layout_picture.tcl
	awk '$$1 == "spare" {print $$2}' $(ECO_FILE) | sort -u > $(ECO_DIR)/used_spares.txt
	awk 'NR > 1 && $$2 !~ /^TIELO/ {print $$1}' $(BUILD)/mxu_tile/spares_inserted.txt \
	  | grep -v -x -F -f $(ECO_DIR)/used_spares.txt > $(ECO_DIR)/unused_spares.txt
	DEF=$< PICTURE=$@ PICTURE_WIDTH=1000 USED_SPARES=$(ECO_DIR)/used_spares.txt \
	  SPARES=$(ECO_DIR)/unused_spares.txt NETS=$(ECO_DIR)/changed_nets.txt \
	  LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
	    $(PLATFORM_LEF)/fakeram_32x46.lef $(PLATFORM_LEF)/fakeram7_64x256.lef \
	    $(BUILD)/mxu_strip/final/mxu_strip.lef" \
	  $(VIEWER_CMD) scripts/layout_picture.tcl > $(BUILD)/mxu_tile/logs/6_final_eco_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/mxu_tile/logs/6_final_eco_picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)
