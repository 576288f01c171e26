# ============================================================================
# strip_views.tcl   Abstract and timing model of mxu_strip, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set view_stage $::env(VIEW_STAGE)
set view_name  [string tolower $corner]
file mkdir $build_dir/final

read_libraries
read_db $build_dir/$view_stage.odb

# The constraints are read without driving cells, which the model would
# otherwise fold into every arc from the clock port
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set routed [expr {$view_stage ni {3_place}}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

source $rc_file
if {$routed} {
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
if {$view_name eq "ss"} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/final/$level.lef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$view_name $build_dir/final/$level.$view_name.lib
