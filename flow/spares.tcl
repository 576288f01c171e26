# ============================================================================
# spares.tcl   Spare-cell groups after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set spare_mixes    [dict create]
set spare_settings [dict create]
set spare_anchors  {}
set stream [open $flow_dir/spare_plan.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    mix     { dict lappend spare_mixes [lindex $line 1] [lrange $line 2 4] }
    setting { dict set spare_settings [lindex $line 1] [lindex $line 2] }
    anchor  {
      if {[lindex $line 1] eq $level} {
        lappend spare_anchors [list [lindex $line 2] [lrange $line 3 end]]
      }
    }
    default { error "spares: unreadable plan line: $line" }
  }
}
close $stream
if {![dict exists $spare_mixes full] || ![dict exists $spare_mixes light] || [llength $spare_anchors] == 0} {
  error "spares: the plan gives no full or light mix, or no group for $level"
}
foreach name {tie_master tie_fanout grid_pitch grid_reach clear_box logic_reach} {
  if {![dict exists $spare_settings $name]} {
    error "spares: the plan has no setting $name"
  }
}
set tie_master_name [dict get $spare_settings tie_master]
set tie_fanout      [dict get $spare_settings tie_fanout]
set grid_pitch      [dict get $spare_settings grid_pitch]
set grid_reach      [dict get $spare_settings grid_reach]
set clear_box       [dict get $spare_settings clear_box]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Areas a group must stay out of
# ----------------------------------------------------------------------------

# Macros and hardened blocks with a margin, placement blockages (the top's
# keep-out among them), and the channels between neighbouring blocks or
# PE regions, where the clock spine and the strip channels run
set forbidden {}
set margin [to_dbu 2.0]
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend forbidden [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  }
}

# A gap narrower than this between two hardened blocks or two PE regions
# side by side is a channel. Gaps between SRAMs hold their hold buffers and
# read-out logic, so they stay open.
set channel_limit [to_dbu 10.0]
set hard_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set box [$inst getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set boxes [concat $hard_boxes [lmap box $region_boxes {lrange $box 0 3}]]
foreach left $boxes {
  foreach right $boxes {
    lassign $left  lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    if {$gap <= 0 || $gap >= $channel_limit} continue
    set bottom [expr {max($ly0, $ry0)}]
    set top    [expr {min($ly1, $ry1)}]
    if {$top <= $bottom} continue
    lappend forbidden [list [expr {$lx1 - $margin}] $bottom [expr {$rx0 + $margin}] $top]
  }
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A group's square of clear_box um must lie in the core and meet no
# forbidden area
proc clear_at {x y} {
  global forbidden core_box clear_box
  set half [to_dbu [expr {$clear_box / 2.0}]]
  set square [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  lassign $core_box cx0 cy0 cx1 cy1
  if {[lindex $square 0] < $cx0 || [lindex $square 1] < $cy0 ||
      [lindex $square 2] > $cx1 || [lindex $square 3] > $cy1} {
    return 0
  }
  foreach box $forbidden {
    if {[overlaps $square $box]} {
      return 0
    }
  }
  return 1
}

# Nearest clear point, searched on rings of one micron
proc nearest_clear {x y} {
  set step [to_dbu 1.0]
  for {set ring 0} {$ring <= 60} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[clear_at $px $py]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------

proc glob_pattern {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend registers [list [plain [$inst getName]] $inst]
  }
}

# Anchored groups sit at the centroid of the registers they serve
set centres {}
foreach anchor $spare_anchors {
  lassign $anchor group patterns
  set xs {}
  set ys {}
  foreach entry $registers {
    lassign $entry name inst
    foreach pattern $patterns {
      if {[string match [glob_pattern $pattern] $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches the patterns of group $group"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set point [nearest_clear $x $y]
  if {$point eq ""} {
    error "spares: no clear place near the registers of group $group"
  }
  lappend centres [list $group anchor {*}$point $x $y [llength $xs]]
}

# Grid groups until every clear point of a grid_pitch raster lies within
# grid_reach of a group, give or take a raster step, which keeps slivers at
# the edges of round reaches from taking groups of their own. Each new group goes to the clear raster point near
# the first uncovered one (a raster step inside the reach, so that it is
# covered with margin) that covers the most uncovered points, so that
# thin bands such as the top's north band are covered along their length.
# The raster's rows are a pair of cell rows apart, so that a band only a
# few microns taller than a group is still sampled.
lassign $core_box cx0 cy0 cx1 cy1
set pitch   [to_dbu $grid_pitch]
set pitch_y [expr {2 * $row_height}]
set reach   [to_dbu $grid_reach]
set raster {}
for {set y [expr {$cy0 + $pitch_y / 2}]} {$y < $cy1} {incr y $pitch_y} {
  for {set x [expr {$cx0 + $pitch / 2}]} {$x < $cx1} {incr x $pitch} {
    if {[clear_at $x $y]} {
      lappend raster [list $x $y]
    }
  }
}

proc uncovered_points {points centres reach} {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach centre $centres {
      if {hypot([lindex $centre 2] - $x, [lindex $centre 3] - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

set grid_index 0
set uncovered [uncovered_points $raster $centres [expr {$reach + $pitch}]]
while {[llength $uncovered] > 0} {
  lassign [lindex $uncovered 0] first_x first_y
  set best {}
  foreach candidate $raster {
    lassign $candidate x y
    if {hypot($x - $first_x, $y - $first_y) > $reach - $pitch} continue
    set gain 0
    foreach point $uncovered {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
        incr gain
      }
    }
    if {$best eq "" || $gain > [lindex $best 0]} {
      set best [list $gain $x $y]
    }
  }
  lassign $best gain x y
  puts [format "spares: grid group %d for the point at %.2f %.2f, covering %d of %d points" $grid_index \
    [expr {$first_x / double($dbu)}] [expr {$first_y / double($dbu)}] $gain [llength $uncovered]]
  lappend centres [list [format grid%02d $grid_index] grid $x $y $x $y 0]
  incr grid_index
  set uncovered [uncovered_points $uncovered $centres [expr {$reach + $pitch}]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set tie_master [$db findMaster $tie_master_name]
if {$tie_master eq "NULL"} {
  error "spares: no master $tie_master_name"
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc region_at {x y} {
  global region_boxes
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1 region
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $region
    }
  }
  return ""
}

set spare_cells {}
set tie_cells   {}
set tie_nets    {}
set groups_file [open $build_dir/spare_groups.txt w]
puts $groups_file [format "%-24s %-6s %9s %9s %9s %9s %9s" group kind x y logic_x logic_y registers]

foreach centre $centres {
  lassign $centre group kind x y logic_x logic_y register_count
  puts $groups_file [format "%-24s %-6s %9.3f %9.3f %9.3f %9.3f %9d" $group $kind \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$logic_x / double($dbu)}] [expr {$logic_y / double($dbu)}] $register_count]

  set region [region_at $x $y]
  set group_insts {}
  foreach entry [dict get $spare_mixes [expr {$kind eq "anchor" ? "full" : "light"}]] {
    lassign $entry cell_kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_$cell_kind$index]
      lappend group_insts $inst
    }
  }

  # Four rows of cells side by side, centred on the group's point, for the
  # legalizer to settle into free sites nearby
  set per_row [expr {([llength $group_insts] + 3) / 4}]
  set pins {}
  set position 0
  set row_x [dict create]
  foreach inst $group_insts {
    set row [expr {$position / $per_row}]
    set offset [expr {[dict exists $row_x $row] ? [dict get $row_x $row] : 0}]
    $inst setLocation [expr {$x - [to_dbu 1.5] + $offset}] [expr {$y + ($row - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    dict set row_x $row [expr {$offset + [[$inst getMaster] getWidth]}]
    lappend pins {*}[input_terms $inst]
    incr position
  }

  # One tie cell for every tie_fanout inputs, placed beside its loads
  set tie_index 1
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
    set name spare_${group}_tie$tie_index
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$tie getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    set load [[lindex $pins $first] getInst]
    lassign [$load getLocation] lx ly
    $tie setLocation $lx [expr {$ly + $row_height}]
    $tie setPlacementStatus PLACED
    lappend group_insts $tie
    lappend tie_cells $name
    lappend tie_nets ${name}_net
    incr tie_index
  }

  if {$region ne ""} {
    set region_group [lindex [$region getGroups] 0]
    if {$region_group eq "" || $region_group eq "NULL"} {
      error "spares: region [$region getName] of group $group has no instance group"
    }
    foreach inst $group_insts {
      $region_group addInst $inst
    }
  }
  foreach inst $group_insts {
    if {![string match spare_*_tie* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      lappend spare_cells [$inst getName]
    }
  }
}
close $groups_file

# ----------------------------------------------------------------------------
# Legalize, record and hold
# ----------------------------------------------------------------------------

# The gates and ties are kept from every later repair and the whole group is
# fixed in place. The flops are left without dont_touch, because the tree
# builder stops on a dont_touch flop, but fixed like the rest.
detailed_placement

set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_cells $tie_cells]
set_dont_touch [get_nets $tie_nets]

set record [open $build_dir/spares_inserted.txt w]
puts $record [format "%-44s %-22s %-24s %9s %9s %s" instance master group x y orient]
set spare_total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  set group ""
  foreach centre $centres {
    set candidate [lindex $centre 0]
    if {[string match spare_${candidate}_* $name] && [string length $candidate] > [string length $group]} {
      set group $candidate
    }
  }
  puts $record [format "%-44s %-22s %-24s %9.3f %9.3f %s" $name [[$inst getMaster] getName] $group \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  if {![string match TIE* [[$inst getMaster] getName]]} {
    incr spare_total
  }
}
close $record

set anchored [llength [lsearch -all -index 1 $centres anchor]]
puts [format "spares: %d groups (%d at logic, %d on the grid), %d spare cells, %d tie cells" \
  [llength $centres] $anchored [expr {[llength $centres] - $anchored}] $spare_total [llength $tie_cells]]
