# ============================================================================
# clock_layers.tcl   Clock trunk wires off their layers
# ============================================================================

# Reads the routed wires of every clock trunk net from the database and
# lists each wire or via that lies outside the trunk layers, except one
# that lies wholly within reach of the net's own pins, which is pin access. Returns the
# count and writes the list to the report.
proc clock_segments_off_layers {layer_range report {access_reach 1.5}} {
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
  set unrouted 0
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      lappend lines "[$net getName] not routed"
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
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
      set near 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 - $reach && $x1 <= $bx1 + $reach &&
            $y0 >= $by0 - $reach && $y1 <= $by1 + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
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
