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
# Hold cells that the routed wires do not need
# ----------------------------------------------------------------------------

# Timing reads the extraction through a SPEF of its own
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route_first.spef
read_spef  $build_dir/5_route_first.spef
source $flow_dir/hold_recovery.tcl

if {[llength $recovered_nets] > 0} {
  global_route -start_incremental
  foreach name $recovered_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

hold_cells_only
source $root_dir/$::env(ROUTED_REPAIR_HOOK)
all_cells_again

source $root_dir/$::env(ROUTE_CLEANUP_HOOK)
puts "detailed route: $markers markers left"

# ----------------------------------------------------------------------------
# Trunk wires off their layers
# ----------------------------------------------------------------------------

# Beside a crowded spot, such as a strip's clock driver under the top's
# band, the router may step a trunk net down to the layers below its own.
# Such a net is routed again, alone, and from the second round with those
# two layers blocked around the spot.
source $flow_dir/clock_layers.tcl

set tech       [ord::get_db_tech]
set block      [ord::get_db_block]
set trunk_low  [[$tech findLayer [lindex [split $trunk_layers -] 0]] getRoutingLevel]
set under      [lmap level [list [expr {$trunk_low - 1}] [expr {$trunk_low - 2}]] {
  $tech findRoutingLayer $level
}]

# A round that leaves router markers is followed by one that only mends
# them.
for {set round 1} {$round <= 4} {incr round} {
  set layer_report $report_dir/5_route_clock_layers.rpt
  set off_layer [clock_segments_off_layers $trunk_layers $layer_report]
  if {$off_layer == 0 && $markers == 0} break

  set rerouted [dict create]
  set blockages {}
  set stream [open $layer_report]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 6} continue
    lassign $line name layer x0 y0 x1 y1
    dict set rerouted $name 1
    if {$round == 1} continue
    foreach layer $under {
      lappend blockages [odb::dbObstruction_create $block $layer \
        [to_dbu [expr {$x0 - 0.2}]] [to_dbu [expr {$y0 - 0.2}]] \
        [to_dbu [expr {$x1 + 0.2}]] [to_dbu [expr {$y1 + 0.2}]]]
    }
  }
  close $stream

  if {[dict size $rerouted] > 0} {
    global_route -start_incremental
    foreach name [dict keys $rerouted] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
  }
  detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  source $root_dir/$::env(ROUTE_CLEANUP_HOOK)
  puts "detailed route: round $round on [dict size $rerouted] trunk nets, $markers markers left"
}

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
