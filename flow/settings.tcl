# ============================================================================
# settings.tcl   Platform, libraries and layers by stage
# ============================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set flow_dir   [file dirname [file normalize [info script]]]
set root_dir   [file dirname $flow_dir]
set platform   $::env(FLOW_HOME)/platforms/asap7

set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

set level_macros {
  mxu_strip {fakeram7_128x64 fakeram7_64x21}
  mxu_tile  {fakeram_256x64 fakeram_32x46 fakeram7_64x256}
}
set macros [dict get $level_macros $level]

# The top takes each strip as a hardened block, from the strip's own views
set blocks {}
if {$level eq "mxu_tile"} {
  set blocks {mxu_strip}
}
set block_dir [file dirname $build_dir]/mxu_strip

set sdc_file   $root_dir/constraints/$level.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set netlist    $build_dir/synth/$level.v

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner a session: SS for every stage, TT and FF for block views
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

set lib_dir     $platform/lib/NLDM
set corner_libs {}
foreach vt {LVT SLVT} {
  lappend corner_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_*.lib*]]
}
foreach macro $macros {
  lappend corner_libs $lib_dir/$macro.lib
}
foreach block $blocks {
  lappend corner_libs $block_dir/$block.[string tolower $corner].lib
}

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
}
foreach block $blocks {
  lappend macro_lefs $block_dir/$block.lef
}

set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQNx1_*
}

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs corner_libs
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set tap_distance  25
set tracks_file   $platform/openRoad/make_tracks.tcl

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_pitch            0.192

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_pin_row {names layer x y step_x step_y} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -force_to_die_boundary
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "floorplan: ports without a place: $unplaced"
  }
}

# ----------------------------------------------------------------------------
# Placement and parasitics
# ----------------------------------------------------------------------------

set rc_file       $platform/setRC.tcl
set signal_layers [dict get {mxu_strip M2-M6 mxu_tile M2-M7} $level]
set clock_layers  [dict get {mxu_strip M4-M6 mxu_tile M4-M7} $level]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count [dict get {mxu_strip 3 mxu_tile 2} $level]
set scan_chain_limit 2000
