# ============================================================================
# wiring_check.tcl   Open and shorted wiring of the routed design
# ============================================================================

# Leaves the count of faults in wiring_faults
set wiring_faults [check_wiring]
