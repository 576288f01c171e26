# ============================================================================
# clock_layers.tcl   Clock trunk wires off their layers
# ============================================================================

# A wire or via of a trunk net off the trunk layers is pin access, and
# passes, only if it lies below them and each of its points is within reach
# of one of the net's pins. Returns the count of the others and lists them
# in the report.
proc clock_segments_off_layers {layer_range report {access_reach 1.0}} {
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  lassign [split $layer_range -] low_name high_name
  set low   [[$tech findLayer $low_name] getRoutingLevel]
  set high  [[$tech findLayer $high_name] getRoutingLevel]
  set reach [expr {round($access_reach * $dbu)}]

  set nets [clock_trunk_nets]
  if {[llength $nets] == 0} {
    error "clock_layers: no clock trunk nets found"
  }

  set lines {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend lines "[$net getName] not routed"
      continue
    }
    set pins [grown_pin_boxes $net $reach]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set bottom [[$via getBottomLayer] getRoutingLevel]
          set top    [[$via getTopLayer] getRoutingLevel]
          set layer_name [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        } else {
          set bottom [[$shape getTechLayer] getRoutingLevel]
          set top    $bottom
          set layer_name [[$shape getTechLayer] getName]
        }
        if {$bottom >= $low && $top <= $high} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$top <= $low && [covered_by_pins $pins $x0 $y0 $x1 $y1]} continue
        lappend lines [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $layer_name \
          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
          [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      }
    }
  }

  set file [open $report w]
  puts $file "# [llength $nets] clock trunk nets on $layer_range, pin access within $access_reach um"
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts "clock layers: [llength $nets] trunk nets, [llength $lines] wires or vias off $layer_range"
  return [llength $lines]
}

proc grown_pin_boxes {net reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [grown_box [$iterm getBBox] $reach]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [grown_box $box $reach]
      }
    }
  }
  return $boxes
}

proc grown_box {box reach} {
  return [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

# The shape is cut along its length by the grown pin boxes that span its
# width, and the pieces must join from one end to the other
proc covered_by_pins {boxes x0 y0 x1 y1} {
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  if {$along_x} {
    lassign [list $x0 $x1 $y0 $y1] start end side_low side_high
  } else {
    lassign [list $y0 $y1 $x0 $x1] start end side_low side_high
  }
  set pieces {}
  foreach box $boxes {
    lassign $box left bottom right top
    if {$along_x} {
      lassign [list $left $right $bottom $top] low high across_low across_high
    } else {
      lassign [list $bottom $top $left $right] low high across_low across_high
    }
    if {$across_low <= $side_low && $side_high <= $across_high && $low <= $end && $start <= $high} {
      lappend pieces [list $low $high]
    }
  }
  set reach $start
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece low high
    if {$low > $reach} {
      return 0
    }
    set reach [expr {max($reach, $high)}]
  }
  return [expr {$reach >= $end}]
}
