# ============================================================================
# handoff.mk   Hand-off views, pin order and record of both levels
# ============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LEVELS  := mxu_strip mxu_tile
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

PIN_ORDER_CMD   ?= openroad -no_splash -exit
PIN_ORDER_DIR   ?= doc
PIN_ORDER_WORK  := $(BUILD)/pin_order
PIN_ORDER_DEFS  := $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final/$(level).def) \
                   $(BUILD)/mxu_strip/final/mxu_strip.lef

.PHONY: handoff pin-order pin-order-check pin-order-check-selftest pin-compare pin-compare-selftest \
  pin-compare-reference handoff-sdc-check \
  handoff-sdc-check-selftest ring-map-selftest handoff-record handoff-record-selftest

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# $(1) level, $(2) CSV
define pin_order_run
	@mkdir -p $(PIN_ORDER_WORK)
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/final/$(1).def LEFS="$(LEFS_$(1))" CSV=$(2) \
	  MAKE_TARGET=pin-order $(PIN_ORDER_CMD) scripts/pin_order.tcl \
	  > $(PIN_ORDER_WORK)/$(1).log 2>&1 \
	  || { tail -5 $(PIN_ORDER_WORK)/$(1).log; exit 1; }
	@grep '^pin_order:' $(PIN_ORDER_WORK)/$(1).log
endef

pin-order: $(PIN_ORDER_DEFS)
	$(call pin_order_run,mxu_strip,doc/pin_order_mxu_strip.csv)
	$(call pin_order_run,mxu_tile,doc/pin_order_mxu_tile.csv)

# A missing committed file fails the check as a difference
pin-order-check: $(PIN_ORDER_DEFS)
	$(call pin_order_run,mxu_strip,$(PIN_ORDER_WORK)/fresh/pin_order_mxu_strip.csv)
	$(call pin_order_run,mxu_tile,$(PIN_ORDER_WORK)/fresh/pin_order_mxu_tile.csv)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  if diff -u $(PIN_ORDER_DIR)/pin_order_$$level.csv $(PIN_ORDER_WORK)/fresh/pin_order_$$level.csv \
	      > $(PIN_ORDER_WORK)/$$level.diff 2>&1; then \
	    echo "pin order $$level: matches $(PIN_ORDER_DIR)/pin_order_$$level.csv"; \
	  else \
	    echo "pin order $$level: DIFFERS from $(PIN_ORDER_DIR)/pin_order_$$level.csv (make pin-order rewrites it)"; \
	    head -20 $(PIN_ORDER_WORK)/$$level.diff; status=1; \
	  fi; \
	done; exit $$status

# The check must fail on a copy of the committed files in which two pins of
# the top have swapped places
pin-order-check-selftest: $(PIN_ORDER_DEFS)
	@mkdir -p $(PIN_ORDER_WORK)/changed
	@cp $(PIN_ORDER_DIR)/pin_order_mxu_strip.csv $(PIN_ORDER_DIR)/pin_order_mxu_tile.csv $(PIN_ORDER_WORK)/changed/
	@sed -i -e '3{h;d}' -e '4G' $(PIN_ORDER_WORK)/changed/pin_order_mxu_tile.csv
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pin-order-check PIN_ORDER_DIR=$(PIN_ORDER_WORK)/changed \
	    > $(PIN_ORDER_WORK)/selftest.log 2>&1; then \
	  echo "fault pin order swap: NOT caught, see $(PIN_ORDER_WORK)/selftest.log"; exit 1; \
	else \
	  echo "fault pin order swap: caught"; grep -A12 'DIFFERS' $(PIN_ORDER_WORK)/selftest.log | sed 's/^/  /'; \
	fi

# ----------------------------------------------------------------------------
# Outline, pins and pin order against release 1.2
# ----------------------------------------------------------------------------

PIN_COMPARE_CASES := tests/cases/pin_compare
PIN_COMPARE_WORK  := $(BUILD)/pin_compare
REFERENCE_HANDOFF ?=

# $(1) level, $(2) abstract, $(3) pin order files
define pin_compare
$(PYTHON) scripts/pin_compare.py compare --level $(1) --lef $(2) $(addprefix --pin-order ,$(3)) \
  --reference $(PIN_COMPARE_CASES)/$(1).release12.txt
endef

# Written once from release 1.2's hand-off folder, given as REFERENCE_HANDOFF
pin-compare-reference:
	@test -n "$(REFERENCE_HANDOFF)" || { echo "pin-compare-reference: give REFERENCE_HANDOFF=<hand-off folder of release 1.2>"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) scripts/pin_compare.py extract --level $(level) \
	  --lef $(REFERENCE_HANDOFF)/$(level)/$(level).lef --pin-order $(REFERENCE_HANDOFF)/$(level)/pin_order_$(level).csv \
	  --reference $(PIN_COMPARE_CASES)/$(level).release12.txt \
	  --command "make pin-compare-reference" --source "release 1.2's hand-off (run r15)" &&) true

# The fresh pin order and the committed one are both held to the reference
pin-compare: $(STRIP_VIEWS) $(TILE_VIEWS)
	$(call pin_order_run,mxu_strip,$(PIN_COMPARE_WORK)/pin_order_mxu_strip.csv)
	$(call pin_order_run,mxu_tile,$(PIN_COMPARE_WORK)/pin_order_mxu_tile.csv)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call pin_compare,$(level),$(BUILD)/$(level)/final/$(level).lef,\
	  $(PIN_COMPARE_WORK)/pin_order_$(level).csv $(PIN_ORDER_DIR)/pin_order_$(level).csv) || status=1;) \
	exit $$status

# The check must fail on copies of the top's abstract and pin order with
# one pin moved 1 um, and name that pin
pin-compare-selftest: $(TILE_VIEWS)
	@mkdir -p $(PIN_COMPARE_WORK)/moved
	$(call pin_order_run,mxu_tile,$(PIN_COMPARE_WORK)/pin_order_mxu_tile.csv)
	@$(PYTHON) tests/faults/moved_pin.py $(BUILD)/mxu_tile/final/mxu_tile.lef $(PIN_COMPARE_WORK)/pin_order_mxu_tile.csv \
	  $(PIN_COMPARE_WORK)/moved/mxu_tile.lef $(PIN_COMPARE_WORK)/moved/pin_order_mxu_tile.csv \
	  > $(PIN_COMPARE_WORK)/moved/fault.log || { cat $(PIN_COMPARE_WORK)/moved/fault.log; exit 1; }
	@pin=$$(sed -n 's/^moved_pin: \(\S*\) moved .*/\1/p' $(PIN_COMPARE_WORK)/moved/fault.log); \
	if $(call pin_compare,mxu_tile,$(PIN_COMPARE_WORK)/moved/mxu_tile.lef,$(PIN_COMPARE_WORK)/moved/pin_order_mxu_tile.csv) \
	    > $(PIN_COMPARE_WORK)/moved/check.log 2>&1; then \
	  echo "fault moved pin: NOT caught, see $(PIN_COMPARE_WORK)/moved/check.log"; exit 1; \
	elif grep -qF "DIFF pin $$pin at" $(PIN_COMPARE_WORK)/moved/check.log \
	    && grep -qF "pin_order_mxu_tile.csv: pin $$pin is" $(PIN_COMPARE_WORK)/moved/check.log; then \
	  echo "fault moved pin: caught"; cat $(PIN_COMPARE_WORK)/moved/fault.log; grep -F "$$pin" $(PIN_COMPARE_WORK)/moved/check.log; \
	else \
	  echo "fault moved pin: failed for another reason, see $(PIN_COMPARE_WORK)/moved/check.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Resolved constraints, one session a mode and corner
# ----------------------------------------------------------------------------

# The stem is the mode and the corner, as in func.ss
sdc_mode   = $(firstword $(subst ., ,$*))
sdc_corner = $(shell echo $(lastword $(subst ., ,$*)) | tr a-z A-Z)

# $(1) level, $(2) further prerequisites
define resolved_sdc_rules
$(BUILD)/$(1)/final/$(1).%.sdc: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/final/$(1).spef \
    constraints/$(1).sdc flow/settings.tcl flow/strip_views.tcl $(2)
	$$(call view_session,$(1),$$(sdc_corner),sdc_$$*,VIEWS=sdc SIGNOFF_MODE=$$(sdc_mode))
endef

$(eval $(call resolved_sdc_rules,mxu_strip,))
$(eval $(call resolved_sdc_rules,mxu_tile,$(STRIP_CORNER_LIBS) $(STRIP_VIEWS)))

# ----------------------------------------------------------------------------
# Derates of the resolved constraints
# ----------------------------------------------------------------------------

resolved_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc))
RESOLVED_SDCS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(BUILD)/$(level)/final/,$(call resolved_sdcs,$(level))))

SDC_CHECK_WORK := $(BUILD)/sdc_check

# $(1) level, $(2) resolved constraints
define derate_check
$(PYTHON) scripts/check_derates.py --constraints constraints/$(1).sdc $(2)
endef

handoff-sdc-check: $(RESOLVED_SDCS)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(call derate_check,$(level),$(addprefix $(BUILD)/$(level)/final/,$(call resolved_sdcs,$(level)))) || status=1;) \
	exit $$status

# The check must fail on a copy of the top's SS constraints without their
# derates, and on the FF constraints under the SS name
handoff-sdc-check-selftest: $(RESOLVED_SDCS)
	@rm -rf $(SDC_CHECK_WORK) && mkdir -p $(SDC_CHECK_WORK)/no_derates $(SDC_CHECK_WORK)/wrong_corner
	@grep -v '^set_timing_derate' $(BUILD)/mxu_tile/final/mxu_tile.func.ss.sdc \
	  > $(SDC_CHECK_WORK)/no_derates/mxu_tile.func.ss.sdc
	@cp $(BUILD)/mxu_tile/final/mxu_tile.func.ff.sdc $(SDC_CHECK_WORK)/wrong_corner/mxu_tile.func.ss.sdc
	@status=0; \
	for fault in no_derates wrong_corner; do \
	  if $(call derate_check,mxu_tile,$(SDC_CHECK_WORK)/$$fault/mxu_tile.func.ss.sdc) \
	      > $(SDC_CHECK_WORK)/$$fault.log 2>&1; then \
	    echo "fault $$fault: NOT caught, see $(SDC_CHECK_WORK)/$$fault.log"; status=1; \
	  elif grep -q '^derates mxu_tile.func.ss.sdc: FAIL' $(SDC_CHECK_WORK)/$$fault.log; then \
	    echo "fault $$fault: caught"; head -4 $(SDC_CHECK_WORK)/$$fault.log | sed 's/^/  /'; \
	  else \
	    echo "fault $$fault: failed for another reason, see $(SDC_CHECK_WORK)/$$fault.log"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Ring register map
# ----------------------------------------------------------------------------

RING_MAP_SOURCE := doc/interface.rst
RING_MAP_CASES  := tests/cases/ring_map
RING_MAP_WORK   := $(BUILD)/ring_map
RING_MAP        := $(BUILD)/mxu_tile/final/ring_register_map.csv

$(RING_MAP): $(RING_MAP_SOURCE) scripts/ring_map.py
	$(PYTHON) scripts/ring_map.py $< $@

# Message expected from each broken excerpt
RING_MAP_FAULT_missing_column := row at line 28 has 5 columns, 6 expected
RING_MAP_FAULT_bad_address    := address '0x102' is not 0x followed by two hex digits
RING_MAP_FAULT_no_section     := no section titled 'Register map'
RING_MAP_FAULTS := missing_column bad_address no_section

ring-map-selftest:
	@rm -rf $(RING_MAP_WORK) && mkdir -p $(RING_MAP_WORK)
	@status=0; \
	$(PYTHON) scripts/ring_map.py $(RING_MAP_SOURCE) $(RING_MAP_WORK)/ring_register_map.csv || status=1; \
	$(foreach fault,$(RING_MAP_FAULTS),\
	if $(PYTHON) scripts/ring_map.py $(RING_MAP_CASES)/$(fault).rst $(RING_MAP_WORK)/$(fault).csv \
	    > $(RING_MAP_WORK)/$(fault).log 2>&1; then \
	  echo "fault $(fault): NOT caught"; status=1; \
	elif grep -qF "$(RING_MAP_FAULT_$(fault))" $(RING_MAP_WORK)/$(fault).log; then \
	  echo "fault $(fault): caught"; sed 's/^/  /' $(RING_MAP_WORK)/$(fault).log; \
	else \
	  echo "fault $(fault): failed for another reason"; sed 's/^/  /' $(RING_MAP_WORK)/$(fault).log; status=1; \
	fi;) \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

view_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib) $(1).v $(1).spef

HANDOFF_INPUTS := $(RESOLVED_SDCS) $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/3_place.odb \
  $(addprefix $(BUILD)/$(level)/final/,$(call view_files,$(level))))

# $(1) level, $(2) file in the hand-off, $(3) target and script that made it
define manifest_line
printf '%-36s %s\n' '$(1)/$(2)' '$(3)' >> $(HANDOFF_DIR)/MANIFEST;
endef

# The strip is routed by the flow, the top by the ECO on release 1.3
ROUTED_BY_mxu_strip := make mxu_strip-final with flow/finish.tcl
ROUTED_BY_mxu_tile  := make mxu_tile-eco with flow/eco_finish.tcl
CHAINS_BY_mxu_strip := make mxu_strip-cts with flow/scan_order.tcl
CHAINS_BY_mxu_tile  := make mxu_tile-eco with flow/eco_connect.tcl on the order of release 1.3

# The kit has one set of extraction rules and each level is extracted once,
# so one SPEF a level serves every corner
#
# $(1) level, $(2) short name of its view rules
define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@cp $(addprefix $(BUILD)/$(1)/final/,$(call view_files,$(1)) $(call resolved_sdcs,$(1))) \
	  constraints/$(1).sdc $(PIN_ORDER_DIR)/pin_order_$(1).csv $(HANDOFF_DIR)/$(1)/
	@cp $(BUILD)/$(1)/4_cts_scan_chains.txt $(HANDOFF_DIR)/$(1)/$(1).scan_chains.txt
	@$(call manifest_line,$(1),$(1).gds,make $(1)-gds with scripts/def2stream.py (final DEF with the cell layouts of the kit))
	@$(call manifest_line,$(1),$(1).lef,make $(2)-views with flow/strip_views.tcl (abstract of the routed block))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_line,$(1),$(1).$(corner).lib,make $(2)-views with flow/strip_views.tcl (timing model at $(shell echo $(corner) | tr a-z A-Z) without derates)))
	@$(call manifest_line,$(1),$(1).v,$(ROUTED_BY_$(1)) (netlist of the routed block))
	@$(call manifest_line,$(1),$(1).spef,$(ROUTED_BY_$(1)) (extraction for every corner because the kit has one set of rules))
	@$(call manifest_line,$(1),$(1).sdc,committed constraints/$(1).sdc (every mode and corner))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_line,$(1),$(1).$(mode).$(corner).sdc,make handoff with flow/strip_views.tcl ($(mode) at $(shell echo $(corner) | tr a-z A-Z) with derates on the routed block))))
	@$(call manifest_line,$(1),pin_order_$(1).csv,make pin-order with scripts/pin_order.tcl (checked by make pin-order-check))
	@$(call manifest_line,$(1),$(1).scan_chains.txt,$(CHAINS_BY_$(1)) (chain and flop in shift order))
	@$(PYTHON) scripts/spare_map.py --level $(1) --plan $(SPARE_PLAN) --def $(BUILD)/$(1)/final/$(1).def \
	  --netlist $(BUILD)/$(1)/final/$(1).v --groups $(BUILD)/$(1)/spare_groups.txt \
	  $(if $(ECO_FILE_$(1)),--eco $(ECO_FILE_$(1))) --out $(HANDOFF_DIR)/$(1)/spare_map_$(1).csv $(LEFS_$(1))
	@$(call manifest_line,$(1),spare_map_$(1).csv,make handoff with scripts/spare_map.py (spare cells, the net of each input and the function of each used spare))
endef

handoff: strip-views tile-views mxu_strip-gds mxu_tile-gds pin-order-check handoff-sdc-check \
    $(HANDOFF_INPUTS) $(RING_MAP)
	@rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) MANIFEST SHA256SUMS)
	@mkdir -p $(HANDOFF_DIR)
	@{ echo "# flatbill-mxu hand-off, commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"; \
	   echo "# file                               made by"; } > $(HANDOFF_DIR)/MANIFEST
	$(call handoff_level,mxu_strip,strip)
	$(call handoff_level,mxu_tile,tile)
	@cp $(RING_MAP) $(HANDOFF_DIR)/mxu_tile/
	@$(call manifest_line,mxu_tile,ring_register_map.csv,make handoff with scripts/ring_map.py (interface specification section 8.2))
	@cd $(HANDOFF_DIR) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(level)/*) > SHA256SUMS
	@cat $(HANDOFF_DIR)/MANIFEST

# ----------------------------------------------------------------------------
# Hand-off record
# ----------------------------------------------------------------------------

HANDOFF_RECORD ?=
HANDOFF_TITLE  ?=
RECORD_WORK    := $(BUILD)/handoff_record

# Reads the hand-off as it stands and does not rebuild it
handoff-record:
	@if [ -z "$(HANDOFF_RECORD)" ] || [ -z "$(HANDOFF_TITLE)" ]; then \
	  echo "handoff-record: give HANDOFF_RECORD=runs/<name>.rst and HANDOFF_TITLE"; exit 1; fi
	$(PYTHON) scripts/handoff_record.py $(HANDOFF_DIR) $(HANDOFF_RECORD) --title "$(HANDOFF_TITLE)"

# Each copy shares the files' inodes with the hand-off, so a fault replaces
# a file and never writes into one
define record_copy
rm -rf $(RECORD_WORK)/$(1) && cp -al $(HANDOFF_DIR) $(RECORD_WORK)/$(1)
endef

# $(1) fault, $(2) message expected
define record_fault
if $(PYTHON) scripts/handoff_record.py $(RECORD_WORK)/$(1) $(RECORD_WORK)/$(1).rst --title $(1) \
    > $(RECORD_WORK)/$(1).log 2>&1; then \
  echo "fault $(1): NOT caught"; status=1; \
elif grep -qF "$(2)" $(RECORD_WORK)/$(1).log; then \
  echo "fault $(1): caught"; sed 's/^/  /' $(RECORD_WORK)/$(1).log; \
else \
  echo "fault $(1): failed for another reason"; sed 's/^/  /' $(RECORD_WORK)/$(1).log; status=1; \
fi;
endef

RECORD_FAULT_FILE := mxu_tile/pin_order_mxu_tile.csv

handoff-record-selftest:
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "handoff-record-selftest: no hand-off in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@rm -rf $(RECORD_WORK) && mkdir -p $(RECORD_WORK)
	@$(call record_copy,clean)
	@$(call record_copy,changed)
	@{ cat $(HANDOFF_DIR)/$(RECORD_FAULT_FILE); echo; } > $(RECORD_WORK)/changed.tmp
	@mv $(RECORD_WORK)/changed.tmp $(RECORD_WORK)/changed/$(RECORD_FAULT_FILE)
	@$(call record_copy,missing)
	@rm $(RECORD_WORK)/missing/$(RECORD_FAULT_FILE)
	@$(call record_copy,unlisted)
	@echo extra > $(RECORD_WORK)/unlisted/mxu_tile/notes.txt
	@status=0; \
	if $(PYTHON) scripts/handoff_record.py $(RECORD_WORK)/clean $(RECORD_WORK)/clean.rst --title clean; then \
	  echo "clean copy: recorded"; else echo "clean copy: FAIL"; status=1; fi; \
	$(call record_fault,changed,$(RECORD_FAULT_FILE) does not match SHA256SUMS) \
	$(call record_fault,missing,$(RECORD_FAULT_FILE) is in MANIFEST but missing) \
	$(call record_fault,unlisted,mxu_tile/notes.txt is present but not in MANIFEST) \
	exit $$status
