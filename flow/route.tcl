# ============================================================================
# route.tcl   Detailed routing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/5_groute.odb
read_constraints

source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/stage_reports.tcl

set trunk_nets [clock_trunk_nets]
source $root_dir/$::env(TRUNK_ROUTING_HOOK)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

hold_cells_only
source $root_dir/$::env(ROUTED_REPAIR_HOOK)
all_cells_again

source $root_dir/$::env(ROUTE_CLEANUP_HOOK)
puts "detailed route: $markers markers left"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of any extraction, which drops
# the router's patches
write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef  $build_dir/5_route.spef
stage_reports 5_route

if {$markers > 0} {
  error "detailed route: $markers markers left, see $report_dir/5_route_drc.rpt"
}
