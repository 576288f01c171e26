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
PNR_THREADS   ?= 4

# Repair on extracted parasitics after detailed routing, in the layout
# tool's own command
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# Equivalence of netlist and RTL
include tools/equiv.mk

# Simulation checks of the RTL and netlists
include tools/sim.mk
