# ============================================================================
# equiv.mk   Equivalence checker command and its exit codes
# ============================================================================

# Proves a netlist equal to its level's RTL: level, netlist, work folder.
# The job is written by the script, with at most four threads.
EQUIV_SCRIPT      := tools/equiv.tcl
EQUIV_CMD          = EQUIV_THREADS=$(EQUIV_THREADS) tclsh $(EQUIV_SCRIPT)
EQUIV_THREADS     ?= 4

# Exit codes: only a proof passes; a difference is the expected outcome of
# the fault test, and every other code means that nothing was proved
EQUIV_EXIT_EQUAL     := 0
EQUIV_EXIT_DIFFERENT := 1
