# ============================================================================
# own_checks.mk   Project checks beside the sign-off command
# ============================================================================

OWN_OPENROAD  ?= openroad -no_splash -exit
OWN_STA       ?= sta -no_splash -threads 4 -exit
OWN_DIR       ?= $(BUILD)/owncheck
SIGNOFF_OUT   ?= $(BUILD)/signoff

KIT_LEF       := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS      := $(KIT_LEF)/asap7_tech_1x_201209.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
STRIP_ABSTRACT ?= $(BUILD)/mxu_strip/final/mxu_strip.lef

LEFS_mxu_strip := $(KIT_LEFS) $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram7_64x21.lef
LEFS_mxu_tile  := $(KIT_LEFS) $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_32x46.lef \
                  $(KIT_LEF)/fakeram7_64x256.lef $(STRIP_ABSTRACT)

FINAL_DEF_mxu_strip ?= $(BUILD)/mxu_strip/final/mxu_strip.def
FINAL_DEF_mxu_tile  ?= $(BUILD)/mxu_tile/final/mxu_tile.def

.PHONY: own-checks own-checks-faults check-clock-layers flat-timing strip-edges check-vt-util ir-summary

own-checks: check-clock-layers flat-timing check-vt-util ir-summary

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

TRUNK_LAYERS_mxu_strip := M5-M6
TRUNK_LAYERS_mxu_tile  := M6-M7
CLOCK_PORTS_mxu_strip  := clk
CLOCK_PORTS_mxu_tile   := clk ring_clk
PIN_ACCESS_UM          ?= 1.0

# $(1) level, $(2) DEF
define trunk_layer_check
DEF=$(2) LEFS="$(LEFS_$(1))" TRUNK_LAYERS=$(TRUNK_LAYERS_$(1)) \
  CLOCK_PORTS="$(CLOCK_PORTS_$(1))" BLOCK_MASTERS=mxu_strip PIN_ACCESS_UM=$(PIN_ACCESS_UM) \
  $(OWN_OPENROAD) scripts/check_clock_layers.tcl
endef

check-clock-layers:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for level in mxu_strip mxu_tile; do \
	  echo "== clock layers: $$level"; \
	  if [ $$level = mxu_strip ]; then \
	    $(call trunk_layer_check,mxu_strip,$(FINAL_DEF_mxu_strip)) > $(OWN_DIR)/clock_layers_$$level.log 2>&1; \
	  else \
	    $(call trunk_layer_check,mxu_tile,$(FINAL_DEF_mxu_tile)) > $(OWN_DIR)/clock_layers_$$level.log 2>&1; \
	  fi || status=1; \
	  grep -v '^\[' $(OWN_DIR)/clock_layers_$$level.log | tail -40; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# CORNER in a parasitics path stands for SS or FF; 'none' reads no SPEF
FLAT_TOP_NETLIST   ?= $(SIGNOFF_OUT)/mxu_tile/layout/final.v
FLAT_STRIP_NETLIST ?= $(SIGNOFF_OUT)/mxu_strip/layout/final.v
FLAT_TOP_SPEF      ?= $(SIGNOFF_OUT)/mxu_tile/parasitics/CORNER.spef
FLAT_STRIP_SPEF    ?= $(SIGNOFF_OUT)/mxu_strip/parasitics/CORNER.spef
FLAT_SDC           ?= constraints/mxu_tile.sdc
FLAT_CORNERS       ?= SS FF
FLAT_MODES         ?= func shift
SKEW_LIMIT_PS      ?= 100

# $(1) corner, $(2) mode, $(3) SDC, $(4) report folder, $(5) log name suffix
define flat_run
top_spef='$(FLAT_TOP_SPEF)'; strip_spef='$(FLAT_STRIP_SPEF)'; \
CORNER=$(1) MODE=$(2) SDC=$(3) REPORT_DIR=$(4) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) STRIP_NETLIST=$(FLAT_STRIP_NETLIST) \
  TOP_SPEF="$${top_spef//CORNER/$(1)}" STRIP_SPEF="$${strip_spef//CORNER/$(1)}" \
  $(OWN_STA) scripts/flat_timing.tcl > $(4)/$(1)_$(2)$(5).log 2>&1
endef

flat-timing:
	@mkdir -p $(OWN_DIR)/flat_timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "== flat timing: $$corner $$mode"; \
	  $(call flat_run,$${corner},$${mode},$(FLAT_SDC),$(OWN_DIR)/flat_timing) || status=1; \
	  grep -v '^Warning' $(OWN_DIR)/flat_timing/$${corner}_$$mode.log | tail -16; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Strip edges on the strip's models beside the flat figures
# ----------------------------------------------------------------------------

# The top's sign-off times the strips by their models, derated once by the
# top's constraints. The same paths read flat should agree within a few ps.
EDGE_MODEL_DIR ?= $(BUILD)/mxu_strip/final

strip-edges:
	@mkdir -p $(OWN_DIR)/flat_timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  echo "== strip edges: $$corner $$mode"; \
	  export STRIP_MODEL=$(EDGE_MODEL_DIR)/mxu_strip.$$lower.lib; \
	  $(call flat_run,$${corner},$${mode},$(FLAT_SDC),$(OWN_DIR)/flat_timing,_model) || status=1; \
	  grep -v '^Warning' $(OWN_DIR)/flat_timing/$${corner}_$${mode}_model.log | tail -14; \
	  test -f $(OWN_DIR)/flat_timing/$${lower}_$$mode.boundary.rpt || { echo "no flat figures: run make flat-timing"; status=1; continue; }; \
	  echo "  flat, then model:"; \
	  paste $(OWN_DIR)/flat_timing/$${lower}_$$mode.boundary.rpt $(OWN_DIR)/flat_timing/$${lower}_$${mode}_model.boundary.rpt; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Vt mix, utilization, channels and keep-out
# ----------------------------------------------------------------------------

START_DEF_mxu_strip ?= $(BUILD)/mxu_strip/2_floorplan.def

# $(1) level, $(2) DEF, $(3) summary folder, $(4) further settings
define vt_util
LEVEL=$(1) DEF=$(2) LEFS="$(LEFS_$(1))" SUMMARY_DIR=$(3) $(4) $(OWN_OPENROAD) scripts/check_vt_util.tcl
endef

check-vt-util:
	@mkdir -p $(OWN_DIR)/vt_util
	@status=0; \
	{ $(call vt_util,mxu_strip,$(FINAL_DEF_mxu_strip),$(OWN_DIR)/vt_util,FLOORPLAN_DEF=$(START_DEF_mxu_strip)) || status=1; \
	  $(call vt_util,mxu_strip,$(FINAL_DEF_mxu_strip),$(OWN_DIR)/vt_util) || status=1; \
	  $(call vt_util,mxu_tile,$(FINAL_DEF_mxu_tile),$(OWN_DIR)/vt_util) || status=1; \
	} > $(OWN_DIR)/vt_util.log 2>&1; \
	grep -v '^\[' $(OWN_DIR)/vt_util.log | grep -v '^$$'; exit $$status

# ----------------------------------------------------------------------------
# Static IR drop per rail
# ----------------------------------------------------------------------------

IR_STRIP_OUT ?= $(SIGNOFF_OUT)/mxu_strip
IR_TOP_OUT   ?= $(SIGNOFF_OUT)/mxu_tile

IR_BLOCK_LEF ?= $(BUILD)/mxu_strip/final/mxu_strip.lef
IR_CASES     := tests/cases/ir_summary
IR_CASE_ARGS  = --top-def $(1)/mxu_tile/mxu_tile.def --block-lef $(1)/mxu_strip/mxu_strip.lef

ir-summary:
	$(PYTHON) scripts/ir_summary.py --strip $(IR_STRIP_OUT) --top $(IR_TOP_OUT) \
	  --top-def $(FINAL_DEF_mxu_tile) --block-lef $(IR_BLOCK_LEF)

# ----------------------------------------------------------------------------
# Routed cells by class
# ----------------------------------------------------------------------------

SYNTH_NETLIST_mxu_strip ?= $(BUILD)/mxu_strip/synth/mxu_strip.v
SYNTH_NETLIST_mxu_tile  ?= $(BUILD)/mxu_tile/synth/mxu_tile.v
PLACED_DEF_mxu_strip    ?= $(BUILD)/mxu_strip/3_place.def
PLACED_DEF_mxu_tile     ?= $(BUILD)/mxu_tile/3_place.def
CELL_OTHER_LIMIT        ?= 0

# $(1) level, $(2) DEF, $(3) table, $(4) further settings
define cell_classes
LEVEL=$(1) DEF=$(2) LEFS="$(LEFS_$(1))" NETLIST=$(SYNTH_NETLIST_$(1)) PLACED_DEF=$(PLACED_DEF_$(1)) \
  OTHER_LIMIT=$(CELL_OTHER_LIMIT) TABLE=$(3) $(4) $(OWN_OPENROAD) scripts/cell_classes.tcl
endef

.PHONY: cell-classes

cell-classes:
	@mkdir -p $(OWN_DIR)/cell_classes
	@status=0; \
	$(foreach level,mxu_strip mxu_tile,rm -f $(OWN_DIR)/cell_classes/$(level).txt; \
	  $(call cell_classes,$(level),$(FINAL_DEF_$(level)),$(OWN_DIR)/cell_classes/$(level).txt) \
	  > $(OWN_DIR)/cell_classes/$(level).log 2>&1 || status=1; \
	  grep -v '^\[' $(OWN_DIR)/cell_classes/$(level).log;) \
	exit $$status

# ----------------------------------------------------------------------------
# Hold buffers by protected endpoint
# ----------------------------------------------------------------------------

# $(1) level, $(2) DEF, $(3) table
define hold_classes
LEVEL=$(1) DEF=$(2) LEFS="$(LEFS_$(1))" TABLE=$(3) $(OWN_OPENROAD) scripts/hold_classes.tcl
endef

.PHONY: hold-classes

hold-classes:
	@mkdir -p $(OWN_DIR)/hold_classes
	@status=0; \
	$(foreach level,mxu_strip mxu_tile,rm -f $(OWN_DIR)/hold_classes/$(level).txt; \
	  $(call hold_classes,$(level),$(FINAL_DEF_$(level)),$(OWN_DIR)/hold_classes/$(level).txt) \
	  > $(OWN_DIR)/hold_classes/$(level).log 2>&1 || status=1; \
	  grep -v '^\[' $(OWN_DIR)/hold_classes/$(level).log;) \
	exit $$status

# ----------------------------------------------------------------------------
# Each check on its deliberate fault
# ----------------------------------------------------------------------------

# Every check must fail here. A pass is reported and fails the target.
OWN_FAULT_DIR     := $(OWN_DIR)/faults
FAULT_CLOCK_NET   ?= clk_root_net
FAULT_FLAT_CORNER ?= SS

define expect_failure
if $(1); then echo "fault not found: $(2)"; exit 1; else echo "fault found: $(2)"; fi
endef

own-checks-faults:
	@mkdir -p $(OWN_FAULT_DIR)/flat_timing $(OWN_FAULT_DIR)/vt_util
	$(PYTHON) tests/faults/clock_trunk_on_m3.py $(FINAL_DEF_mxu_strip) \
	  $(OWN_FAULT_DIR)/mxu_strip_trunk_m3.def $(FAULT_CLOCK_NET) M5,M6
	@$(call expect_failure,$(call trunk_layer_check,mxu_strip,$(OWN_FAULT_DIR)/mxu_strip_trunk_m3.def) \
	  > $(OWN_FAULT_DIR)/clock_layers.log 2>&1,clock trunk wire on M3)
	@grep '^off-trunk' $(OWN_FAULT_DIR)/clock_layers.log | grep -F '$(FAULT_CLOCK_NET) ' \
	  || { echo "the moved wire was not listed"; exit 1; }
	@$(call expect_failure,$(call flat_run,$(FAULT_FLAT_CORNER),func,tests/faults/mxu_tile_tight_clock.sdc,$(OWN_FAULT_DIR)/flat_timing),tight clock in flat timing)
	@grep -v '^Warning' $(OWN_FAULT_DIR)/flat_timing/$(FAULT_FLAT_CORNER)_func.log | tail -10
	@export STRIP_MODEL=$(EDGE_MODEL_DIR)/mxu_strip.$(shell echo $(FAULT_FLAT_CORNER) | tr A-Z a-z).lib; \
	  $(call expect_failure,$(call flat_run,$(FAULT_FLAT_CORNER),func,tests/faults/mxu_tile_tight_clock.sdc,$(OWN_FAULT_DIR)/flat_timing,_model),tight clock on the strip models)
	$(PYTHON) tests/faults/floorplan_violations.py $(FINAL_DEF_mxu_strip) $(OWN_FAULT_DIR)/mxu_strip_slvt.def
	$(PYTHON) tests/faults/floorplan_violations.py $(FINAL_DEF_mxu_tile) $(OWN_FAULT_DIR)/mxu_tile_floorplan.def
	@$(call vt_util,mxu_strip,$(OWN_FAULT_DIR)/mxu_strip_slvt.def,$(OWN_FAULT_DIR)/vt_util) > $(OWN_FAULT_DIR)/vt_util.log 2>&1
	@$(call expect_failure,$(call vt_util,mxu_tile,$(OWN_FAULT_DIR)/mxu_tile_floorplan.def,$(OWN_FAULT_DIR)/vt_util) \
	  >> $(OWN_FAULT_DIR)/vt_util.log 2>&1,SLVT share with channel and keep-out)
	@grep -E 'FAIL|keep-out  ' $(OWN_FAULT_DIR)/vt_util.log
	$(PYTHON) tests/faults/ir_over_budget.py $(IR_CASES) $(OWN_FAULT_DIR)/ir
	@$(foreach fault,over_budget missing_file no_block_current top_without_blocks,\
	  $(call expect_failure,$(PYTHON) scripts/ir_summary.py --strip $(OWN_FAULT_DIR)/ir/$(fault)/mxu_strip \
	  --top $(OWN_FAULT_DIR)/ir/$(fault)/mxu_tile $(call IR_CASE_ARGS,$(OWN_FAULT_DIR)/ir/$(fault)),IR $(fault));)
	$(PYTHON) scripts/ir_summary.py --strip $(IR_CASES)/mxu_strip --top $(IR_CASES)/mxu_tile $(call IR_CASE_ARGS,$(IR_CASES))
	$(PYTHON) tests/faults/unclassified_cells.py $(FINAL_DEF_mxu_strip) $(OWN_FAULT_DIR)/mxu_strip_stray.def stray
	$(PYTHON) tests/faults/unclassified_cells.py $(FINAL_DEF_mxu_strip) $(OWN_FAULT_DIR)/mxu_strip_tap.def tap
	@$(call expect_failure,$(call cell_classes,mxu_strip,$(OWN_FAULT_DIR)/mxu_strip_stray.def,$(OWN_FAULT_DIR)/cell_classes_stray.txt) \
	  > $(OWN_FAULT_DIR)/cell_classes.log 2>&1,cell outside every class)
	@grep -F 'other  stray_fault_buffer' $(OWN_FAULT_DIR)/cell_classes.log || { echo "the stray cell was not listed"; exit 1; }
	@$(call expect_failure,$(call cell_classes,mxu_strip,$(OWN_FAULT_DIR)/mxu_strip_tap.def,$(OWN_FAULT_DIR)/cell_classes_tap.txt,OTHER_LIMIT=1) \
	  >> $(OWN_FAULT_DIR)/cell_classes.log 2>&1,classes that miss the placed-cell count)
	@$(call expect_failure,$(call cell_classes,mxu_strip,$(FINAL_DEF_mxu_strip),$(OWN_FAULT_DIR)/cell_classes_missing.txt,NETLIST=$(OWN_FAULT_DIR)/missing.v) \
	  >> $(OWN_FAULT_DIR)/cell_classes.log 2>&1,missing synthesized netlist)
	@grep -E 'FAIL|cannot read' $(OWN_FAULT_DIR)/cell_classes.log
	$(PYTHON) tests/faults/open_hold_buffer.py $(FINAL_DEF_mxu_strip) $(OWN_FAULT_DIR)/mxu_strip_hold_open.def open
	$(PYTHON) tests/faults/open_hold_buffer.py $(FINAL_DEF_mxu_strip) $(OWN_FAULT_DIR)/mxu_strip_hold_unloaded.def unloaded
	@$(call expect_failure,$(call hold_classes,mxu_strip,$(OWN_FAULT_DIR)/mxu_strip_hold_open.def,$(OWN_FAULT_DIR)/hold_classes_open.txt) \
	  > $(OWN_FAULT_DIR)/hold_classes.log 2>&1,hold buffer with its output open)
	@$(call expect_failure,$(call hold_classes,mxu_strip,$(OWN_FAULT_DIR)/mxu_strip_hold_unloaded.def,$(OWN_FAULT_DIR)/hold_classes_unloaded.txt) \
	  >> $(OWN_FAULT_DIR)/hold_classes.log 2>&1,hold buffer that drives no load)
	@$(call expect_failure,$(call hold_classes,mxu_strip,$(OWN_FAULT_DIR)/missing.def,$(OWN_FAULT_DIR)/hold_classes_missing.txt) \
	  >> $(OWN_FAULT_DIR)/hold_classes.log 2>&1,missing DEF)
	@grep -E 'FAIL|cannot read' $(OWN_FAULT_DIR)/hold_classes.log
	@grep -q 'drives no net' $(OWN_FAULT_DIR)/hold_classes.log && grep -q 'reaches no input' $(OWN_FAULT_DIR)/hold_classes.log \
	  || { echo "a broken chain was not named"; exit 1; }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SPARE_PLAN                 := flow/spare_plan.txt
SPARE_SHARE                ?= 1.5 3.0
FINAL_NETLIST_mxu_strip    ?= $(BUILD)/mxu_strip/final/mxu_strip.v
FINAL_NETLIST_mxu_tile     ?= $(BUILD)/mxu_tile/final/mxu_tile.v
SPARE_RECORDS_mxu_strip    ?= $(BUILD)/mxu_strip
SPARE_RECORDS_mxu_tile     ?= $(BUILD)/mxu_tile

# The top's spares that the metal-only ECO uses are held to the ECO file
ECO_FILE_mxu_strip ?=
ECO_FILE_mxu_tile  ?= $(ECO_FILE)

# $(1) level, $(2) DEF, $(3) netlist, $(4) folder of the spare records and chains
define spare_check
$(PYTHON) scripts/spare_check.py --level $(1) --plan $(SPARE_PLAN) --def $(2) --netlist $(3) \
  --groups $(4)/spare_groups.txt --inserted $(4)/spares_inserted.txt \
  --chains $(4)/4_cts_scan_chains.txt --share $(SPARE_SHARE) $(LEFS_$(1))
endef

.PHONY: spare-check spare-check-selftest

spare-check:
	@status=0; \
	$(foreach level,mxu_strip mxu_tile,\
	  $(call spare_check,$(level),$(FINAL_DEF_$(level)),$(FINAL_NETLIST_$(level)),$(SPARE_RECORDS_$(level))) \
	    $(if $(ECO_FILE_$(level)),--eco $(ECO_FILE_$(level))) || status=1;) \
	exit $$status

# Each fault folder holds one broken copy, and the check must fail on it
# with the finding that the folder names
SPARE_FAULT_LEVEL ?= mxu_strip
SPARE_FAULT_DIR   := $(OWN_DIR)/spare_faults
SPARE_FAULTS      := moved resized removed untied loaded clocked channel macro keep_out reach scan fanout share \
                     unparsed no_chains
SPARE_ECO_LEVEL   := mxu_tile

# $(1) level, $(2) fault
define spare_fault_check
folder=$(SPARE_FAULT_DIR)/$(2); \
expected="FAIL $$(cat $$folder/expected)"; \
if $(call spare_check,$(1),$$folder/$(1).def,$$folder/$(1).v,$$folder) \
    $$(cat $$folder/arguments) > $$folder/check.log 2>&1; then \
  echo "fault spare $(2): NOT caught, see $$folder/check.log"; status=1; \
elif grep -qF "$$expected" $$folder/check.log; then \
  echo "fault spare $(2): caught"; grep -F "$$expected" $$folder/check.log | head -2; \
else \
  echo "fault spare $(2): failed for another reason, see $$folder/check.log"; status=1; \
fi;
endef

# The used spare's fault is planted in the ECO'd level, the others in
# SPARE_FAULT_LEVEL. Without an ECO file the check takes no --eco, and the
# used spare's fault is left out with a note.
SPARE_ECO_FAULT = $(if $(ECO_FILE_$(SPARE_ECO_LEVEL)),wrong_connection)

spare-check-selftest:
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	$(PYTHON) tests/faults/spare_faults.py $(SPARE_FAULT_LEVEL) $(SPARE_RECORDS_$(SPARE_FAULT_LEVEL)) \
	  $(dir $(FINAL_DEF_$(SPARE_FAULT_LEVEL))) $(SPARE_FAULT_DIR) $(LEFS_$(SPARE_FAULT_LEVEL))
	$(if $(SPARE_ECO_FAULT),$(PYTHON) tests/faults/spare_faults.py $(SPARE_ECO_LEVEL) \
	  $(SPARE_RECORDS_$(SPARE_ECO_LEVEL)) $(dir $(FINAL_DEF_$(SPARE_ECO_LEVEL))) $(SPARE_FAULT_DIR) \
	  --eco $(ECO_FILE_$(SPARE_ECO_LEVEL)),@echo "fault spare wrong_connection: not planted, ECO_FILE_$(SPARE_ECO_LEVEL) is empty")
	@status=0; \
	$(foreach fault,$(SPARE_FAULTS),$(call spare_fault_check,$(SPARE_FAULT_LEVEL),$(fault))) \
	$(foreach fault,$(SPARE_ECO_FAULT),$(call spare_fault_check,$(SPARE_ECO_LEVEL),$(fault))) \
	exit $$status

# ----------------------------------------------------------------------------
# Metal-only ECO of the top against its base
# ----------------------------------------------------------------------------

ECO_BASE_DIR       ?= $(BUILD)/base/src/build/mxu_tile
ECO_FINAL_DIR      ?= $(BUILD)/mxu_tile/final
ECO_RESULTS        ?= $(ECO_FINAL_DIR)/mxu_tile.v $(ECO_FINAL_DIR)/mxu_tile.def

# $(1) ECO file, base netlist and results as arguments
define eco_check
$(PYTHON) scripts/eco_check.py --level mxu_tile --plan $(SPARE_PLAN) --base-def $(ECO_BASE_DIR)/final/mxu_tile.def \
  --inserted $(ECO_BASE_DIR)/spares_inserted.txt --groups $(ECO_BASE_DIR)/spare_groups.txt $(1) $(LEFS_mxu_tile)
endef

.PHONY: eco-check eco-check-selftest

eco-check:
	@test -n "$(ECO_FILE_mxu_tile)" || { echo "eco-check: no ECO file given in ECO_FILE_mxu_tile"; exit 1; }
	$(call eco_check,--eco $(ECO_FILE_mxu_tile) --base-netlist $(ECO_BASE_DIR)/final/mxu_tile.v \
	  $(addprefix --final ,$(ECO_RESULTS)))

# Each fault folder holds a copy of the ECO file and the arguments that
# name the base and ECO'd netlists, one of them broken, and the check must
# fail with the finding that the folder names
ECO_FAULT_DIR := $(OWN_DIR)/eco_faults
ECO_FAULTS    := missing_spare other_kind used_spare tap_without_pin floating_input idle_tie

eco-check-selftest:
	@test -n "$(ECO_FILE_mxu_tile)" || { echo "eco-check-selftest: no ECO file given in ECO_FILE_mxu_tile"; exit 1; }
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	$(PYTHON) tests/faults/eco_faults.py $(ECO_FILE_mxu_tile) $(ECO_BASE_DIR)/final/mxu_tile.v \
	  $(ECO_FINAL_DIR)/mxu_tile.v $(ECO_FAULT_DIR)
	@status=0; \
	for fault in $(ECO_FAULTS); do \
	  folder=$(ECO_FAULT_DIR)/$$fault; \
	  expected="FAIL $$(cat $$folder/expected)"; \
	  if $(call eco_check,$$(cat $$folder/arguments)) > $$folder/check.log 2>&1; then \
	    echo "fault eco $$fault: NOT caught, see $$folder/check.log"; status=1; \
	  elif grep -qF "$$expected" $$folder/check.log; then \
	    echo "fault eco $$fault: caught"; grep -F "$$expected" $$folder/check.log | head -2; \
	  else \
	    echo "fault eco $$fault: failed for another reason, see $$folder/check.log"; status=1; \
	  fi; \
	done; exit $$status
