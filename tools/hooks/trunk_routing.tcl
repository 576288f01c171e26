# ============================================================================
# trunk_routing.tcl   Clock trunk nets held to their layers
# ============================================================================

foreach net $trunk_nets {
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
