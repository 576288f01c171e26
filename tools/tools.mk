# ============================================================================
# tools.mk   Tool commands for synthesis and layout
# ============================================================================

# Synthesis: script, level, constraints, output folder
SYNTH_TOOL    ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_CMD      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout: runs one OpenROAD Tcl script and exits
PNR_TOOL      ?= laypnr
PNR_CMD        = $(PNR_TOOL) -exit

# Threads of one layout run
PNR_THREADS   ?= 6

# Steps in the layout tool's own commands, sourced by the layout scripts
CLOCK_TREE_HOOK    := tools/hooks/clock_tree.tcl
TRUNK_ROUTING_HOOK := tools/hooks/trunk_routing.tcl
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl
ROUTE_CLEANUP_HOOK := tools/hooks/route_cleanup.tcl
WIRING_CHECK_HOOK  := tools/hooks/wiring_check.tcl

# Equivalence of netlist and RTL
include tools/equiv.mk

# Simulation checks of the RTL and netlists
include tools/sim.mk
