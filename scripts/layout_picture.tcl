# ============================================================================
# layout_picture.tcl   Small PNG picture of a placed DEF
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# with DEF, PICTURE and LEFS (technology LEF first) in the environment

foreach name {DEF PICTURE LEFS} {
  if {![info exists ::env($name)]} {
    error "layout_picture: $name is not set"
  }
}

set lefs [regexp -all -inline {\S+} $::env(LEFS)]
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef $lef
}
read_def $::env(DEF)

set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Cells listed in SPARES are drawn as M9 obstructions and those in
# USED_SPARES as larger M1 obstructions, so that each set takes its layer's
# colour
foreach {variable layer_name reach} {SPARES M9 1 USED_SPARES M6 4} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * $reach}]
  set stream [open $::env($variable)]
  while {[gets $stream name] >= 0} {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "layout_picture: no cell $name in $::env(DEF)"
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
  close $stream
  set spares_drawn 1
}

# The standard cells themselves would hide the spares at this scale
if {[info exists spares_drawn]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Cells listed in MARKED, one name a line, are drawn as placement
# blockages a little larger than the cell, in this session's copy only,
# since a picture without the GUI shows no highlight
set marked 0
if {[info exists ::env(MARKED)] && $::env(MARKED) ne ""} {
  set block [ord::get_db_block]
  set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 2}]
  set marked_names [dict create]
  set stream [open $::env(MARKED)]
  while {[gets $stream name] >= 0} {
    if {$name eq ""} continue
    dict set marked_names $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "layout_picture: no cell $name in $::env(DEF)"
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr marked
  }
  close $stream
  if {$marked == 0} {
    error "layout_picture: no cell listed in $::env(MARKED)"
  }

  # Other standard cells and the wires would hide the marks at this scale
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $marked_names [$inst getName]]} continue
    odb::dbInst_destroy $inst
  }
}

# Only the wires of the nets listed in NETS are kept
set shown_nets 0
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set block [ord::get_db_block]
  set kept [dict create]
  set stream [open $::env(NETS)]
  while {[gets $stream name] >= 0} {
    if {$name eq "" || [string match "#*" $name]} continue
    dict set kept [lindex $name 0] 1
  }
  close $stream
  foreach net [$block getNets] {
    if {[dict exists $kept [$net getName]]} {
      incr shown_nets
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$shown_nets == 0} {
    error "layout_picture: no net of $::env(NETS) in $::env(DEF)"
  }
}

# Cells, macros and regions without the grid, which hides them at this scale
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  -display_option [list Blockages/Placement [expr {$marked > 0}]] \
  -display_option [list Nets/Signal [expr {$marked == 0 || $shown_nets > 0}]] \
  -display_option [list Nets/Clock [expr {$marked == 0 || $shown_nets > 0}]] \
  $::env(PICTURE)
