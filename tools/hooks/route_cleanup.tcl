# ============================================================================
# route_cleanup.tcl   Router markers mended after detailed routing
# ============================================================================

# Leaves the count of markers that remain in markers
set markers [finish_route]
