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
# its own level, which must fail. The skid fault belongs to skid-check, the
# non-finite faults to nonfinite-selftest and the bench faults to
# bench-selftest. The lost reset of NONFINITE bit 2 is run by both the
# non-finite self-test and this check.
NONFINITE_FAULTS := nonfinite_clear_wins nonfinite_presented_beat nonfinite_large_clear_wins \
                    nonfinite_large_threshold nonfinite_large_word_left_out \
                    nonfinite_large_presented_beat nonfinite_large_clear_held \
                    nonfinite_large_clear_any_write nonfinite_large_finite_only \
                    nonfinite_large_reset_lost nonfinite_large_ring_reset revision_unchanged
BENCH_FAULTS     := accumulate_zero_sign ring_clock_select wgt_dist_early_beat \
                    sequencer_busy_drift ring_reset_replay
XCHECK_FAULTS := $(filter-out cmd_queue_skid_fill $(NONFINITE_FAULTS) $(BENCH_FAULTS),$(basename $(notdir $(wildcard tests/faults/*.patch)))) \
                 nonfinite_large_reset_lost
XCHECK_FAULT_TB_cmd_queue_pointer_reset    := reset_xcheck_tb
XCHECK_FAULT_TB_pe_tile_start_reset        := reset_xcheck_strip_tb
XCHECK_FAULT_TB_nonfinite_large_reset_lost := reset_xcheck_tb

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
# Command queue skid entry, bound into every run of the top-level bench
# ----------------------------------------------------------------------------

.PHONY: skid-check skid-check-selftest

SIM_JOBS     ?= 4
SKID_RTL     ?= rtl
SKID_DESIGN  ?= designs/mxu_tile.json
SKID_OUT     ?= $(SIM_DIR)/skid
SKID_TIMEOUT ?= 300

# Runs that send no command, where zero accepted commands is expected
SKID_IDLE_RUNS :=

SKID_FILES = tb/mxu_tile_tb.sv $(wildcard $(SKID_RTL)/*.v) $(MODEL_FILES) \
  tests/cmd_queue_skid_check.sv --top mxu_tile_tb

# Every row shares one compile and carries one run's plusargs
SIM_BATCH_CMD = $(SIM_TOOL) batch --plain --threads 1 --build-threads $(SIM_JOBS) -j $(SIM_JOBS) \
  --timeout $(SKID_TIMEOUT) --timescale 1ns/1ps --seed $(SIM_SEED)

# The runs are read from the design file on every call, with the period
# last as the sign-off command gives it
SKID_RUNS_PY = import json, sys; sys.stdout.writelines(run + ' +period_ns=1.25\n' \
  for run in json.load(open('$(SKID_DESIGN)'))['bench']['plusargs'])

# A run passes on a zero exit, the bench's pass line and exactly one count
# line, with commands accepted unless it is an idle run. The check also
# fails when no run is found or no run ever refused a command.
skid-check:
	@rm -rf $(SKID_OUT) && mkdir -p $(SKID_OUT)
	@$(PYTHON) -c "$(SKID_RUNS_PY)" > $(SKID_OUT)/runs.txt
	@start=$$(date +%s); \
	$(SIM_BATCH_CMD) $(SKID_FILES) --lanes $(SKID_OUT)/runs.txt --out $(SKID_OUT)/batch \
	  > $(SKID_OUT)/batch.log 2>&1; status=$$?; \
	tail -3 $(SKID_OUT)/batch.log; \
	echo "skid-check: simulator exit $$status in $$(( $$(date +%s) - start )) s"
	@runs=0; failed=0; pressure=0; pattern='^[0-9]+( [0-9]+){3}$$'; \
	while read -r args; do \
	  row=$$runs; runs=$$((runs + 1)); run=$${args% +period_ns=*}; \
	  log=$(SKID_OUT)/batch/rows/$$row/stdout; \
	  record=$$(grep "^$$row V " $(SKID_OUT)/batch/records.txt 2>/dev/null); \
	  counts=$$(awk '/^SKID CHECK / { lines++; for (i = 4; i < NF; i += 2) value[$$i] = $$(i + 1) } \
	    END { if (lines == 1) print value["accepted"], value["refused"], value["held_full"], value["skid_cycles"] }' \
	    $$log 2>/dev/null); \
	  read -r accepted refused held skid <<< "$$counts"; \
	  faults=""; \
	  [ "$$record" = "$$row V EXIT status=0" ] || faults="$$faults, record '$${record:-none}'"; \
	  grep -qx 'BENCH PASS' $$log 2>/dev/null || faults="$$faults, no BENCH PASS"; \
	  if [[ "$$counts" =~ $$pattern ]]; then \
	    pressure=$$((pressure + refused + held)); \
	    [ $$skid -eq 0 ] || faults="$$faults, skid held $$skid cycles"; \
	    [ $$accepted -gt 0 ] || [[ " $(SKID_IDLE_RUNS) " == *" $$run "* ]] || faults="$$faults, no command accepted"; \
	  else \
	    faults="$$faults, no count line"; \
	  fi; \
	  verdict=$${faults:+FAIL$$faults}; \
	  printf '%-20s accepted %-4s refused %-6s held_full %-4s skid %-6s %s\n' "$$run" \
	    "$${accepted:--}" "$${refused:--}" "$${held:--}" "$${skid:--}" "$${verdict:-pass}"; \
	  if [ -n "$$faults" ]; then \
	    failed=$$((failed + 1)); \
	    grep -h -m 1 ': FAIL, skid_valid' $$log; \
	  fi; \
	done < $(SKID_OUT)/runs.txt; \
	echo "skid-check: $$runs runs, $$failed failed, $$pressure cycles refused or held with the queue full"; \
	[ $$runs -gt 0 ] || { echo "skid-check: FAIL, no bench run in $(SKID_DESIGN)"; exit 1; }; \
	[ $$pressure -gt 0 ] || { echo "skid-check: FAIL, no run filled the queue"; exit 1; }; \
	[ $$failed -eq 0 ] && echo "skid-check: PASS"

# The fault lets a fifth command in, which must fill the skid entry in at
# least one run and fail the check through the assertion
SKID_FAULT_DIR := $(SIM_DIR)/skid-fault

skid-check-selftest: tests/faults/cmd_queue_skid_fill.patch
	rm -rf $(SKID_FAULT_DIR) && mkdir -p $(SKID_FAULT_DIR)
	cp -r rtl $(SKID_FAULT_DIR)/rtl
	patch -s -p1 -d $(SKID_FAULT_DIR) < $<
	@if $(MAKE) --no-print-directory skid-check SKID_RTL=$(SKID_FAULT_DIR)/rtl \
	    SKID_OUT=$(SKID_FAULT_DIR)/runs; then \
	  echo "skid-check-selftest: FAIL, the check passed with the fault"; exit 1; \
	fi; \
	hits=$$(grep -l ': FAIL, skid_valid' $(SKID_FAULT_DIR)/runs/batch/rows/*/stdout | wc -l); \
	[ $$hits -gt 0 ] || { echo "skid-check-selftest: FAIL, the check failed but not on the assertion"; exit 1; }; \
	echo "skid-check-selftest: PASS, the assertion failed in $$hits runs"

# ----------------------------------------------------------------------------
# Non-finite flag checks on their deliberate faults
# ----------------------------------------------------------------------------

.PHONY: nonfinite-selftest

NONFINITE_FAULT_DIR := $(SIM_DIR)/nonfinite-fault

# Passes only on a nonzero exit with the given message in the log
define sim_expect_message
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -m 3 -F '$(3)' $(2); \
	if [ $$status -ne 0 ] && grep -qF '$(3)' $(2); then \
	  echo "$(notdir $(2)): failed as it should"; \
	else \
	  echo "$(notdir $(2)): exit $$status, the fault was not seen"; exit 1; \
	fi
endef

# The test of the top-level bench that each fault must fail, or none for
# the ring node unit bench, and a message of that failure
NONFINITE_TEST_nonfinite_presented_beat            := nonfinite_clear
NONFINITE_TEST_nonfinite_large_threshold           := large_words
NONFINITE_TEST_nonfinite_large_word_left_out       := large_words
NONFINITE_TEST_nonfinite_large_presented_beat      := large_hold
NONFINITE_TEST_nonfinite_large_clear_held          := large_clear
NONFINITE_TEST_nonfinite_large_clear_any_write     := large_write_bits
NONFINITE_TEST_nonfinite_large_finite_only         := large_nonfinite
NONFINITE_TEST_nonfinite_large_reset_lost          := large_core_reset
NONFINITE_TEST_nonfinite_large_ring_reset          := large_ring_reset
NONFINITE_TEST_revision_unchanged                  := ring_map
NONFINITE_MESSAGE_nonfinite_clear_wins             := clear_during_set: pulse
NONFINITE_MESSAGE_nonfinite_presented_beat         := read 14: data 05 status 00
NONFINITE_MESSAGE_nonfinite_large_clear_wins       := clear_during_set_large: pulse
NONFINITE_MESSAGE_nonfinite_large_threshold        := read 14: data 04 status 00
NONFINITE_MESSAGE_nonfinite_large_word_left_out    := read 14: data 00 status 00
NONFINITE_MESSAGE_nonfinite_large_presented_beat   := read 14: data 04 status 00
NONFINITE_MESSAGE_nonfinite_large_clear_held       := large beat on the first edge after a clear
NONFINITE_MESSAGE_nonfinite_large_clear_any_write  := read 14: data 02 status 00
NONFINITE_MESSAGE_nonfinite_large_finite_only      := read 14: data 01 status 00
NONFINITE_MESSAGE_nonfinite_large_reset_lost       := read 14: data 04 status 00
NONFINITE_MESSAGE_nonfinite_large_ring_reset       := read 14: data 00 status 00
NONFINITE_MESSAGE_revision_unchanged               := read 01: data 02 status 00

NONFINITE_UNIT_RUN  = $(SIM_CMD) $(1)/mxu_ring_node.v rtl/mxu_sync.v tests/unit/mxu_ring_node_tb.sv --top tb
NONFINITE_TOP_RUN   = $(SIM_CMD) tb/mxu_tile_tb.sv $(1)/*.v $(MODEL_FILES) --top mxu_tile_tb \
                      +test=$(2) +period_ns=1.25
NONFINITE_FAULT_RUN = $(if $(NONFINITE_TEST_$(1)), \
                        $(call NONFINITE_TOP_RUN,$(NONFINITE_FAULT_DIR)/$(1)/rtl,$(NONFINITE_TEST_$(1))), \
                        $(call NONFINITE_UNIT_RUN,$(NONFINITE_FAULT_DIR)/$(1)/rtl))

nonfinite-selftest: $(NONFINITE_FAULTS:%=$(NONFINITE_FAULT_DIR)/%.done)

$(NONFINITE_FAULT_DIR)/%.done: tests/faults/%.patch FORCE
	@test -n "$(NONFINITE_MESSAGE_$*)" || { echo "no message named for fault $*"; exit 1; }
	rm -rf $(NONFINITE_FAULT_DIR)/$* && mkdir -p $(NONFINITE_FAULT_DIR)/$*
	cp -r rtl $(NONFINITE_FAULT_DIR)/$*/rtl
	patch -s -p1 -d $(NONFINITE_FAULT_DIR)/$* < $<
	$(call sim_expect_message,$(call NONFINITE_FAULT_RUN,$*),$(NONFINITE_FAULT_DIR)/$*.log,$(NONFINITE_MESSAGE_$*))
	@touch $@

# ----------------------------------------------------------------------------
# Bench tests on their deliberate faults
# ----------------------------------------------------------------------------

.PHONY: bench-selftest

BENCH_FAULT_DIR := $(SIM_DIR)/bench-fault

# The test that each fault must fail, and a message of that failure
BENCH_TEST_accumulate_zero_sign    := edges
BENCH_TEST_ring_clock_select       := test_mode
BENCH_TEST_wgt_dist_early_beat     := load_order
BENCH_TEST_sequencer_busy_drift    := busy
BENCH_TEST_ring_reset_replay       := ring_replay
BENCH_MESSAGE_accumulate_zero_sign := tile 0 beat 0: got
BENCH_MESSAGE_ring_clock_select    := bytes on ring_out
BENCH_MESSAGE_wgt_dist_early_beat  := taken before its command
BENCH_MESSAGE_sequencer_busy_drift := read 10: data 02 status 00
BENCH_MESSAGE_ring_reset_replay    := read 14: data 04 status 00

bench-selftest: $(BENCH_FAULTS:%=$(BENCH_FAULT_DIR)/%.done)

$(BENCH_FAULT_DIR)/%.done: tests/faults/%.patch FORCE
	@test -n "$(BENCH_TEST_$*)" || { echo "no bench test named for fault $*"; exit 1; }
	rm -rf $(BENCH_FAULT_DIR)/$* && mkdir -p $(BENCH_FAULT_DIR)/$*
	cp -r rtl $(BENCH_FAULT_DIR)/$*/rtl
	patch -s -p1 -d $(BENCH_FAULT_DIR)/$* < $<
	$(call sim_expect_message,$(SIM_CMD) tb/mxu_tile_tb.sv $(BENCH_FAULT_DIR)/$*/rtl/*.v $(MODEL_FILES) \
	  --top mxu_tile_tb +test=$(BENCH_TEST_$*) +period_ns=1.25,$(BENCH_FAULT_DIR)/$*.log,$(BENCH_MESSAGE_$*))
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

# ----------------------------------------------------------------------------
# Hand-made mutants of release 1.4's new logic
# ----------------------------------------------------------------------------

# Each is run through every bench run, and every one must be caught
.PHONY: new-logic-mutants
new-logic-mutants:
	rm -rf $(SIM_DIR)/new-logic-mutants
	SIM="$(SIM_TOOL) sim --threads 1 --timescale 1ns/1ps --seed $(SIM_SEED)" \
	  $(PYTHON) tests/new_logic_mutants.py $(SIM_DIR)/new-logic-mutants
