# ============================================================================
# sim.mk   Simulator commands for the reset and scan checks
# ============================================================================

PYTHON      ?= python3
BUILD       ?= build
SIM_TOOL    ?= poppy
SIM_THREADS ?= 2
SIM_SEED    ?= 1
SIM_CMD      = $(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --seed $(SIM_SEED)

# Gate-level runs start from X with zero-delay cell models
GATE_SIM_CMD = $(SIM_CMD) -nospecify

SIM_DIR     := $(BUILD)/simcheck
RTL_FILES    = $(wildcard rtl/*.v)
MODEL_FILES  = $(wildcard tb/sram/*.v tb/cells/*.v)
SRAM_MODELS  = $(wildcard tb/sram/*.v)

# Passes only on a zero exit and the testbench's own PASS line, so that a
# run that does not compile or stops early fails
define sim_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1; status=$$?; \
	grep -v '^ *Time:' $(2) | tail -20; \
	echo "$(notdir $(2)): exit $$status in $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q ': PASS$$' $(2)
endef

# Passes only when the testbench itself reports a failure
define sim_expect_fail
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -m 3 'ERROR:' $(2); \
	if [ $$status -ne 0 ] && grep -q ': FAIL, ' $(2); then \
	  echo "$(notdir $(2)): failed as it should"; \
	else \
	  echo "$(notdir $(2)): exit $$status, the fault was not seen"; exit 1; \
	fi
endef

.PHONY: xcheck xcheck-netlist xcheck-selftest scan-shift scan-shift-selftest

# ----------------------------------------------------------------------------
# Four-state reset check on the RTL
# ----------------------------------------------------------------------------

XCHECK_CASE     := k32
XCHECK_CASE_DIR ?= tests/cases

XCHECK_ARGS = +case_dir=$(XCHECK_CASE_DIR)/ +case=$(XCHECK_CASE)

xcheck: $(XCHECK_CASE_DIR)/$(XCHECK_CASE).len.hex
	$(call sim_run,$(SIM_CMD) $(RTL_FILES) $(MODEL_FILES) tests/reset_xcheck_strip_tb.sv \
	  --top reset_xcheck_strip_tb,$(SIM_DIR)/xcheck/mxu_strip.log)
	$(call sim_run,$(SIM_CMD) $(RTL_FILES) $(MODEL_FILES) tests/reset_xcheck_tb.sv \
	  --top reset_xcheck_tb $(XCHECK_ARGS),$(SIM_DIR)/xcheck/mxu_tile.log)

# Each fault patch is applied to a copy of rtl/ and run on the check of
# its own level, which must fail
XCHECK_FAULTS := $(basename $(notdir $(wildcard tests/faults/*.patch)))
XCHECK_FAULT_TB_cmd_queue_pointer_reset := reset_xcheck_tb
XCHECK_FAULT_TB_pe_tile_start_reset     := reset_xcheck_strip_tb

xcheck-selftest: $(XCHECK_FAULTS:%=$(SIM_DIR)/xcheck-fault/%.done)

$(SIM_DIR)/xcheck-fault/%.done: tests/faults/%.patch $(XCHECK_CASE_DIR)/$(XCHECK_CASE).len.hex FORCE
	@test -n "$(XCHECK_FAULT_TB_$*)" || { echo "no testbench named for fault $*"; exit 1; }
	rm -rf $(SIM_DIR)/xcheck-fault/$* && mkdir -p $(SIM_DIR)/xcheck-fault/$*
	cp -r rtl $(SIM_DIR)/xcheck-fault/$*/rtl
	patch -s -p1 -d $(SIM_DIR)/xcheck-fault/$* < $<
	$(call sim_expect_fail,$(SIM_CMD) $(SIM_DIR)/xcheck-fault/$*/rtl/*.v $(MODEL_FILES) \
	  tests/$(XCHECK_FAULT_TB_$*).sv --top $(XCHECK_FAULT_TB_$*) $(XCHECK_ARGS),$(SIM_DIR)/xcheck-fault/$*.log)
	@touch $@

# ----------------------------------------------------------------------------
# Scan shift through every chain of the netlists
# ----------------------------------------------------------------------------

SCAN_STAGE        ?= 3_place
NETLIST_mxu_strip ?= $(BUILD)/mxu_strip/$(SCAN_STAGE).v
NETLIST_mxu_tile  ?= $(BUILD)/mxu_tile/$(SCAN_STAGE).v
CHAINS_mxu_strip  := $(BUILD)/mxu_strip/scan_chains.txt
CHAINS_mxu_tile   := $(BUILD)/mxu_tile/scan_chains.txt

# The placement step writes the netlist and the chain report beside its
# database
$(BUILD)/%/3_place.v $(BUILD)/%/scan_chains.txt: $(BUILD)/%/3_place.odb ;

CELL_MODELS := $(SIM_DIR)/cells/asap7_L.v $(SIM_DIR)/cells/asap7_SL.v

$(CELL_MODELS) &: scripts/cell_models.sh
	scripts/cell_models.sh $(SIM_DIR)/cells L SL

SCAN_FILES_mxu_strip = $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/scan_shift_strip_tb.sv \
  --top scan_shift_strip_tb +chains=$(CHAINS_mxu_strip)
SCAN_FILES_mxu_tile  = $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST_mxu_strip) $(1) tests/scan_shift_tb.sv \
  --top scan_shift_tb +chains=$(CHAINS_mxu_tile) +strip_chains=$(CHAINS_mxu_strip)

SCAN_DEPS_mxu_strip = $(CELL_MODELS) $(NETLIST_mxu_strip) $(CHAINS_mxu_strip)
SCAN_DEPS_mxu_tile  = $(CELL_MODELS) $(NETLIST_mxu_strip) $(NETLIST_mxu_tile) \
  $(CHAINS_mxu_strip) $(CHAINS_mxu_tile)

# The reset check from X on the same netlists, where the gates are less
# optimistic about X than RTL is
xcheck-netlist: $(CELL_MODELS) $(NETLIST_mxu_strip) $(NETLIST_mxu_tile) \
    $(XCHECK_CASE_DIR)/$(XCHECK_CASE).len.hex
	$(call sim_run,$(GATE_SIM_CMD) $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST_mxu_strip) \
	  tests/reset_xcheck_strip_tb.sv --top reset_xcheck_strip_tb,$(SIM_DIR)/xcheck-netlist/mxu_strip.log)
	$(call sim_run,$(GATE_SIM_CMD) $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST_mxu_strip) \
	  $(NETLIST_mxu_tile) tests/reset_xcheck_tb.sv --top reset_xcheck_tb $(XCHECK_ARGS),$(SIM_DIR)/xcheck-netlist/mxu_tile.log)

scan-shift: scan-shift-mxu_strip scan-shift-mxu_tile
scan-shift-selftest: scan-shift-selftest-mxu_strip scan-shift-selftest-mxu_tile

# A swap of two scan inputs and a cut chain, each in a copy of the level's
# own netlist, must both fail
define scan_rules
.PHONY: scan-shift-$(1) scan-shift-selftest-$(1)

scan-shift-$(1): $$(SCAN_DEPS_$(1))
	$$(call sim_run,$$(GATE_SIM_CMD) $$(call SCAN_FILES_$(1),$$(NETLIST_$(1))),$(SIM_DIR)/scan/$(1).log)

scan-shift-selftest-$(1): $$(SCAN_DEPS_$(1))
	@mkdir -p $(SIM_DIR)/scan-fault
	$(PYTHON) tests/faults/scan_fault.py swap $$(NETLIST_$(1)) $(SIM_DIR)/scan-fault/$(1)_swap.v
	$$(call sim_expect_fail,$$(GATE_SIM_CMD) $$(call SCAN_FILES_$(1),$(SIM_DIR)/scan-fault/$(1)_swap.v),$(SIM_DIR)/scan-fault/$(1)_swap.log)
	$(PYTHON) tests/faults/scan_fault.py cut $$(NETLIST_$(1)) $(SIM_DIR)/scan-fault/$(1)_cut.v
	$$(call sim_expect_fail,$$(GATE_SIM_CMD) $$(call SCAN_FILES_$(1),$(SIM_DIR)/scan-fault/$(1)_cut.v),$(SIM_DIR)/scan-fault/$(1)_cut.log)
endef

$(foreach level,mxu_strip mxu_tile,$(eval $(call scan_rules,$(level))))

# ----------------------------------------------------------------------------
# Unit benches: FP path, ring node, strip
# ----------------------------------------------------------------------------

STRIP_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/mxu_strip.json'))['files']))")

# Passes only on a zero exit and a line that starts with PASS
define unit_run
	@mkdir -p $(SIM_DIR)/unit
	@$(1) > $(SIM_DIR)/unit/$(2).log 2>&1; status=$$?; \
	tail -2 $(SIM_DIR)/unit/$(2).log; \
	[ $$status -eq 0 ] && grep -q '^PASS' $(SIM_DIR)/unit/$(2).log

endef

.PHONY: unit
unit:
	$(call unit_run,$(SIM_CMD) tb/cells/ICGx1_ASAP7_75t_L.v rtl/mxu_clock_gate.v \
	  rtl/mxu_fp_convert.v rtl/mxu_fp_accumulate.v tests/unit/mxu_fp_unit_tb.sv \
	  --top mxu_fp_unit_tb,fp)
	$(call unit_run,$(SIM_CMD) rtl/mxu_ring_node.v rtl/mxu_sync.v \
	  tests/unit/mxu_ring_node_tb.sv --top tb,ring_node)
	$(call unit_run,$(SIM_CMD) $(STRIP_FILES) $(MODEL_FILES) tests/unit/mxu_strip_tb.v \
	  --top mxu_strip_tb,strip)
