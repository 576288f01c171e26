# ============================================================================
# strip_views.tcl   Abstract, timing model and constraints of a level
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set view_stage $::env(VIEW_STAGE)
set view_name  [string tolower $corner]
set role       [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build_dir/final

# The abstract comes with the SS model unless VIEWS names the outputs.
# Resolved constraints (VIEWS=sdc) take a session of their own, because
# they keep the driving cells that the model leaves out.
set views [expr {$view_name eq "ss" ? {abstract model} : {model}}]
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
set resolved [expr {"sdc" in $views}]
if {$resolved && ([llength $views] > 1 || $view_stage ne "6_final")} {
  error "strip_views: VIEWS=sdc stands alone and needs the final stage"
}

read_libraries
read_db $build_dir/$view_stage.odb

# The model is written without driving cells, which it would otherwise
# fold into every arc from the clock port, and without derates, which its
# reader applies once at its own corner
if {!$resolved} {
  set ::env(SDC_WITHOUT_DRIVERS) 1
  set ::env(SDC_WITHOUT_DERATES) 1
}
set ::env(SIGNOFF_ROLE) $role
set routed [expr {$view_stage ni {3_place}}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

source $rc_file
if {$resolved} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final/$level.spef
} elseif {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/${view_stage}_$view_name.spef
  read_spef  $build_dir/${view_stage}_$view_name.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The strip owns M1 to M6 over its whole outline, so every one of those
# layers is closed to the top, whether or not the block uses it yet
if {"abstract" in $views && $level eq "mxu_strip"} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/final/$level.lef
}

# The top closes its implants and M1 to M7 everywhere but over the
# keep-out, which the monitor placed there must be able to wire, and M8
# over the whole outline.
# Its own obstructions in the keep-out are dropped in this session only.
# M9 is left to the writer, so that only the supply straps, which are the
# pins, are closed there.
if {"abstract" in $views && $level eq "mxu_tile"} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "strip_views: [llength $blockages] placement blockages, the keep-out alone expected"
  }
  set keepout [[lindex $blockages 0] getBBox]
  if {[$keepout xMax] != [$die xMax] || [$keepout yMin] != [$die yMin]} {
    error "strip_views: the keep-out is not in the south-east corner"
  }

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [$keepout xMin] && [$box yMax] <= [$keepout yMax]} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  foreach layer_name {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
      [$die xMin] [$keepout yMax] [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $layer \
      [$die xMin] [$die yMin] [$keepout xMin] [$keepout yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M8] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef $build_dir/final/$level.lef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {"model" in $views} {
  write_timing_model -library_name ${level}_$view_name $build_dir/final/$level.$view_name.lib
}

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------

# The mode comes from SIGNOFF_MODE, and the port budgets' reference pins
# are resolved on the routed clock tree
if {$resolved} {
  write_sdc -no_timestamp $build_dir/final/$level.$::env(SIGNOFF_MODE).$view_name.sdc
}
