# ============================================================================
# groute.tcl   Global routing and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_layout_constraints

source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/stage_reports.tcl

set trunk_nets [clock_trunk_nets]
source $root_dir/$::env(TRUNK_ROUTING_HOOK)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the route stops with an error on overflow, so
# that detailed routing never starts from a congested route
global_route -congestion_report_file $report_dir/5_groute_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Slack beyond the setup aim goes back to power, mostly by swapping SLVT
# cells back to LVT, which the aim's repair had taken for paths that never
# needed them
repair_timing -recover_power 100 -setup_margin $setup_margin
hold_cells_only
repair_timing -hold -hold_margin $hold_margin
all_cells_again
detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_reports 5_groute

write_db  $build_dir/5_groute.odb
write_def $build_dir/5_groute.def
