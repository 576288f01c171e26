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

# The top's layout view holds test_mode low, so scan shift, which clocks
# the ring node from clk, is timed in a mode of its own after routing. The
# strip's layout view leaves the test controls free and needs no other.
set extra_modes [dict get {mxu_strip {} mxu_tile {shift}} $level]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner a session for placement and block views (SS unless CORNER
# says otherwise). The clock tree and routing stages load SS and FF
# together, so that hold is repaired at the fast corner too.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

set lib_dir $platform/lib/NLDM

proc libraries_of {corner} {
  global lib_dir macros blocks block_dir
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_*.lib*]]
  }
  foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
  }
  foreach block $blocks {
    lappend libs $block_dir/final/$block.[string tolower $corner].lib
  }
  return $libs
}
set corner_libs [libraries_of $corner]

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
}
foreach block $blocks {
  lappend macro_lefs $block_dir/final/$block.lef
}

set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQNx1_*
}

# With several corners, every corner's libraries are read and each corner
# becomes a scene of its own in read_layout_constraints
proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs corners
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
  }
  foreach name $corners {
    foreach lib [libraries_of $name] {
      read_liberty $lib
    }
  }
}

# The constraints in a mode of their own at each corner, so that each
# corner takes its own derates, as the sign-off command times them. The
# fast corner timed with the slow corner's late derate read every port's
# hold some 8 ps worse at FF than sign-off does. Scenes are named after
# the corner, with the mode's name appended for a further mode.
proc read_corner_modes {mode} {
  global sdc_file corners
  set known [lmap scene [sta::scenes] {$scene name}]
  foreach name $corners {
    set scene [expr {$mode eq "layout" ? $name : "${name}_$mode"}]
    if {$mode ne "layout"} {
      set ::SIGNOFF_MODE $mode
    }
    set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $name]
    read_sdc -mode ${mode}_$name $sdc_file
    unset -nocomplain ::SIGNOFF_MODE ::SIGNOFF_ROLE
    if {$scene ni $known} {
      define_scene $scene -mode ${mode}_$name -liberty [libraries_of $name]
    }
    set_mode ${mode}_$name
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}

proc read_layout_constraints {} {
  global sdc_file corners
  if {[llength $corners] == 1} {
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    return
  }
  read_corner_modes layout
  set_mode layout_[lindex $corners 0]
}

# Constraints of the built tree in the layout mode, and a scene at every
# corner for each further mode
proc read_constraints {} {
  global corners extra_modes
  set ::clock_tree_built 1
  read_layout_constraints
  foreach mode $extra_modes {
    read_corner_modes $mode
  }
  set_mode layout_[lindex $corners 0]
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

# Width in ps of the clock arrival bins by which chains are ordered after
# the clock tree
set scan_order_bin 3.0

# A chain must not end on the first stage of a synchronizer, where the
# crossing check would see scan_out as an unsynchronized path
proc synchronizer_first_stage {inst} {
  return [regexp {(^|\.)stage1(\[|\$|$)} [$inst getName]]
}

# The top's chain 1 ends on a named ring register, so that the crossing
# entry for the path from that register to scan_out holds on any placement
set scan_chain_ends [dict get {
  mxu_strip {}
  mxu_tile  {1 {u_ring_node.request_data[7]*}}
} $level]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_ports   [dict get {mxu_strip {clk} mxu_tile {clk ring_clk}} $level]
set trunk_layers  [dict get {mxu_strip M5-M6 mxu_tile M6-M7} $level]
set trunk_rc_layer [dict get {mxu_strip M5 mxu_tile M6} $level]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer  BUFx2_ASAP7_75t_L

# Skew aim of the tree at placement; routing adds some 10 ps
set skew_aim      28.0

# Setup aim of the repair on global routes. The release keeps at least
# 60 ps of setup slack at SS, and the sign-off command reads up to 4 ps
# below the flow's routed slack.
set setup_margin  75

# Hold aim of the repairs on estimated wires, after the tree and after
# global routing. The routed hold slack came out about 2 ps below the
# global route's (run r09), so these aims stand 2 ps above the routed one.
set hold_margin   5

# Hold repair takes the kit's largest delay cell (about 30 ps at FF), one
# in place of a chain of small buffers. The dont-use list bars it with the
# other xp cells everywhere else, and the small buffers are barred while
# hold is repaired, since the repair would otherwise take them first.
set hold_delay_cells  {HB4xp67_ASAP7_75t_L}
set hold_barred_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* \
  BUFx4f_ASAP7_75t_* BUFx5_ASAP7_75t_*}

proc hold_cells_only {} {
  global hold_delay_cells hold_barred_cells
  unset_dont_use $hold_delay_cells
  set_dont_use $hold_barred_cells
}

proc all_cells_again {} {
  global hold_delay_cells hold_barred_cells
  unset_dont_use $hold_barred_cells
  set_dont_use $hold_delay_cells
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock nets above the last buffer stage: nets with a buffer, an inverter,
# a delay cell or a hardened block's clock pin anywhere below them. The walk
# goes on through clock gates and the ring clock mux, so that the net into a
# gate with a buffered subtree is a trunk net too. Registers and SRAMs end it.
proc clock_trunk_nets {} {
  global clock_ports
  set block [ord::get_db_block]
  set seen  [dict create]
  set trunk [dict create]
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      trunk_walk [$bterm getNet] seen trunk
    }
  }
  return [dict values $trunk]
}

proc trunk_walk {net seen_var trunk_var} {
  global blocks
  upvar 1 $seen_var seen $trunk_var trunk
  set id [$net getId]
  if {[dict exists $seen $id]} {
    return [dict exists $trunk $id]
  }
  dict set seen $id 1
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $blocks} {
      set below 1
      continue
    }
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} continue
    if {[is_tree_cell $inst]} {
      set below 1
    }
    set out [output_of $inst]
    if {$out ne "NULL" && [trunk_walk $out seen trunk]} {
      set below 1
    }
  }
  if {$below} {
    dict set trunk $id $net
  }
  return $below
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Hold aim on extracted parasitics after detailed routing. On the same
# paths the flow's routed hold slack stood between 0.5 ps above and 2 ps
# below the sign-off command's (run r09, both levels, SS and FF).
set routed_hold_margin 3
