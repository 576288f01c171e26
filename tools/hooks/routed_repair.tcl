# ============================================================================
# routed_repair.tcl   Repair on extracted parasitics after detailed routing
# ============================================================================

# Hold is repaired again on the extracted wires, which differ from the
# estimates that the earlier repairs saw. Each round routes its new cells
# and extracts again, and a round that loses is undone.
set_extraction_rules_file $platform/rcx_patterns.rules

repair_routed_timing -rounds 4 -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64]
