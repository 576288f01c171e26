# ============================================================================
# check_vt_util.tcl   Vt mix, utilization, channels and keep-out
# ============================================================================

proc setting {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$fallback eq ""} {
    puts "check_vt_util: $name is not set"
    exit 2
  }
  return $fallback
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "check_vt_util: cannot read $path"
    exit 2
  }
}

set level       [setting LEVEL]
set def_file    [setting DEF]
set lef_files   [setting LEFS]
set summary_dir [setting SUMMARY_DIR build/owncheck/vt_util]

# Limits from the specification; the starting utilization is the strip's
# floorplan target, met when within START_TOLERANCE_PCT points of it
set slvt_limit      [setting SLVT_LIMIT_PCT 35]
set start_target    [setting START_UTIL_PCT 48]
set start_tolerance [setting START_TOLERANCE_PCT 3]
set channel_limit   [setting CHANNEL_LIMIT_UM 10]
set keepout_size    [setting KEEPOUT_UM 40]
set keepout_layers  [setting KEEPOUT_LAYERS "M1 M2 M3 M4 M5 M6 M7"]
set block_master    [setting BLOCK_MASTER mxu_strip]

foreach file [concat [list $def_file] $lef_files] {
  need_file $file
}
file mkdir $summary_dir

# ----------------------------------------------------------------------------
# Cell counts and area
# ----------------------------------------------------------------------------

# Logic cells have signal pins: taps, fill and decap cells are not counted
# in the Vt mix, while taps count in the utilization as the flow does
proc survey {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set logic 0
  set slvt  0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signals 1
        break
      }
    }
    if {!$signals} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
  return [list $logic $slvt $area $core_area]
}

read_lef [lindex $lef_files 0]
foreach lef [lrange $lef_files 1 end] {
  read_lef $lef
}

set failed 0
proc verdict {ok} {
  global failed
  if {!$ok} {
    set failed 1
    return FAIL
  }
  return pass
}

# ----------------------------------------------------------------------------
# Starting utilization (floorplan database)
# ----------------------------------------------------------------------------

# The floorplan holds the synthesized cells unplaced, so its area is the
# starting one. Only one design fits in a session, so the final DEF is read
# by a second run of this script.
if {[info exists ::env(FLOORPLAN_DEF)] && $::env(FLOORPLAN_DEF) ne ""} {
  need_file $::env(FLOORPLAN_DEF)
  read_def $::env(FLOORPLAN_DEF)
  lassign [survey] logic slvt area core_area
  set start [expr {100.0 * $area / $core_area}]
  puts [format "check_vt_util: %s starting utilization %.1f%% (%.0f of %.0f um2), target %s%% within %s points  %s" \
    $level $start $area $core_area $start_target $start_tolerance \
    [verdict [expr {abs($start - $start_target) <= $start_tolerance}]]]
  if {$failed} {
    puts "check_vt_util: FAIL"
    exit 1
  }
  exit 0
}

read_def $def_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

lassign [survey] logic slvt area core_area
if {$logic == 0} {
  puts "check_vt_util: no logic cell in $def_file"
  exit 1
}
set stream [open $summary_dir/$level.txt w]
puts $stream "logic_cells $logic"
puts $stream "slvt_cells  $slvt"
close $stream

puts [format "check_vt_util: %s final utilization %.1f%% (%.0f of %.0f um2)" \
  $level [expr {100.0 * $area / $core_area}] $area $core_area]
puts [format "check_vt_util: %s SLVT %d of %d logic cells, %.1f%%" \
  $level $slvt $logic [expr {100.0 * $slvt / $logic}]]

if {$level ne "mxu_tile"} {
  puts "check_vt_util: $level counts written to $summary_dir/$level.txt"
  exit 0
}

# ----------------------------------------------------------------------------
# Vt mix of the whole tile
# ----------------------------------------------------------------------------

set strip_summary [setting STRIP_SUMMARY $summary_dir/mxu_strip.txt]
need_file $strip_summary
set stream [open $strip_summary]
set counts [read $stream]
close $stream
if {![dict exists $counts logic_cells] || ![dict exists $counts slvt_cells]} {
  puts "check_vt_util: $strip_summary holds no cell counts"
  exit 1
}

set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    set box [$inst getBBox]
    lappend strips [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  }
}
set strip_count [llength $strips]
if {$strip_count == 0} {
  puts "check_vt_util: no $block_master instance in $def_file"
  exit 1
}

set all_logic [expr {$logic + $strip_count * [dict get $counts logic_cells]}]
set all_slvt  [expr {$slvt  + $strip_count * [dict get $counts slvt_cells]}]
set share [expr {100.0 * $all_slvt / $all_logic}]
puts [format "check_vt_util: tile SLVT %d of %d logic cells (%d strips and top), %.1f%% (at most %s%%)  %s" \
  $all_slvt $all_logic $strip_count $share $slvt_limit [verdict [expr {$share <= $slvt_limit}]]]

# ----------------------------------------------------------------------------
# Channels between the strips
# ----------------------------------------------------------------------------

set strips [lsort -real -index 0 $strips]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $block_master} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

for {set index 1} {$index < $strip_count} {incr index} {
  lassign [lindex $strips [expr {$index - 1}]] west_x0 west_y0 west_x1 west_y1 west
  lassign [lindex $strips $index] east_x0 east_y0 east_x1 east_y1 east
  set width [expr {$east_x0 - $west_x1}]
  set channel [list $west_x1 [expr {max($west_y0, $east_y0)}] $east_x0 [expr {min($west_y1, $east_y1)}]]
  set blocked {}
  foreach macro $macros {
    if {[overlaps $channel $macro]} {
      lappend blocked [lindex $macro 4]
    }
  }
  set ok [expr {$width > 0 && $width <= $channel_limit && [llength $blocked] == 0}]
  puts [format "check_vt_util: channel %s to %s %.2f um (at most %s um)%s  %s" $west $east $width \
    $channel_limit [expr {[llength $blocked] ? ", holds $blocked" : ""}] [verdict $ok]]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set keepout [list [expr {[um [$die xMax]] - $keepout_size}] [um [$die yMin]] \
  [um [$die xMax]] [expr {[um [$die yMin]] + $keepout_size}]]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
set levels {}
foreach name $keepout_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "check_vt_util: no layer $name in the technology"
    exit 2
  }
  dict set levels [$layer getRoutingLevel] $name
}

proc in_keepout {x0 y0 x1 y1} {
  global keepout_dbu
  return [overlaps [list $x0 $y0 $x1 $y1] $keepout_dbu]
}

proc layer_in_keepout {layer} {
  global levels
  return [expr {$layer ne "NULL" && [dict exists $levels [$layer getRoutingLevel]]}]
}

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "cell [$inst getName] ([[$inst getMaster] getName])"
  }
}

proc shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [$shape getTechLayer]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

set path_iterator [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {![in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        foreach layer [shape_layers $shape] {
          if {[layer_in_keepout $layer]} {
            lappend intruders [format "wire %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] \
              [$layer getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            break
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![in_keepout [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        if {[layer_in_keepout $layer]} {
          lappend intruders [format "special wire %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] \
            [$layer getName] [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
          break
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_in_keepout [$box getTechLayer]] &&
          [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "pin [$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}

foreach intruder [lrange $intruders 0 49] {
  puts "keep-out  $intruder"
}
if {[llength $intruders] > 50} {
  puts "keep-out  ... and [expr {[llength $intruders] - 50}] more"
}
puts [format "check_vt_util: keep-out (%.2f %.2f) (%.2f %.2f) on %s: %d cells, wires or pins inside  %s" \
  {*}$keepout "[lindex $keepout_layers 0]-[lindex $keepout_layers end]" [llength $intruders] \
  [verdict [expr {[llength $intruders] == 0}]]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
  puts "check_vt_util: FAIL"
  exit 1
}
puts "check_vt_util: PASS"
