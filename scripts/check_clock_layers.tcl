# ============================================================================
# check_clock_layers.tcl   Clock trunk wiring off its layers
# ============================================================================

# A clock net is a trunk net when a buffer, an inverter, a delay cell or a
# hardened block's clock pin lies below it, through clock gates and muxes.
# The leaf nets from the last buffer stage to the registers and SRAMs are
# exempt. On a trunk net, every wire and via off the trunk layers fails
# unless it is pin access: it lies below the trunk layers, and each of its
# points lies within PIN_ACCESS_UM of a pin of the net.

proc setting {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$fallback eq ""} {
    puts "check_clock_layers: $name is not set"
    exit 2
  }
  return $fallback
}

set def_file      [setting DEF]
set lef_files     [setting LEFS]
set trunk_range   [setting TRUNK_LAYERS]
set clock_ports   [setting CLOCK_PORTS clk]
set block_masters [setting BLOCK_MASTERS none]
set access_um     [setting PIN_ACCESS_UM 1.0]
set stage_pattern    {^(BUF|INV|CKINV|HB)}
set register_pattern {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach file [concat [list $def_file] $lef_files] {
  if {![file readable $file]} {
    puts "check_clock_layers: cannot read $file"
    exit 2
  }
}
read_lef [lindex $lef_files 0]
foreach lef [lrange $lef_files 1 end] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set slack [expr {round($access_um * $dbu)}]

lassign [split $trunk_range -] trunk_low trunk_high
foreach name [list $trunk_low $trunk_high] {
  if {[$tech findLayer $name] eq "NULL"} {
    puts "check_clock_layers: no layer $name in the technology"
    exit 2
  }
}
set trunk_bottom [[$tech findLayer $trunk_low] getRoutingLevel]
set trunk_top    [[$tech findLayer $trunk_high] getRoutingLevel]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Loads of a net, by kind: stage (buffer or hardened block), pass (gate or
# mux, followed to its output) and sink
proc load_kind {iterm} {
  global block_masters stage_pattern register_pattern
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name in $block_masters} {
    return stage
  }
  if {[$master isBlock] || [regexp $register_pattern $name]} {
    return sink
  }
  if {[regexp $stage_pattern $name]} {
    return stage
  }
  return pass
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Depth-first walk; a net is trunk when a stage lies anywhere below it
proc walk {net} {
  global visited trunk
  set id [$net getId]
  if {[info exists visited($id)]} {
    return [info exists trunk($id)]
  }
  set visited($id) 1
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [load_kind $iterm]
    if {$kind eq "sink"} continue
    if {$kind eq "stage"} {
      set below 1
      if {[[[$iterm getInst] getMaster] getName] in $::block_masters} continue
    }
    foreach out [output_nets [$iterm getInst]] {
      if {[walk $out]} {
        set below 1
      }
    }
  }
  if {$below} {
    set trunk($id) $net
  }
  return $below
}

foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "check_clock_layers: no clock port $port in $def_file"
    exit 2
  }
  walk [$bterm getNet]
}

set trunk_nets [lmap id [lsort -integer [array names trunk]] { set trunk($id) }]
puts "check_clock_layers: [array size visited] clock nets from $clock_ports,\
  [llength $trunk_nets] above the last buffer stage, trunk $trunk_low-$trunk_high"
if {[llength $trunk_nets] == 0} {
  puts "check_clock_layers: no trunk net found, so the tree was not traced"
  exit 2
}

# ----------------------------------------------------------------------------
# Pins of each trunk net
# ----------------------------------------------------------------------------

# Pin boxes of the net, grown by the pin-access distance
proc net_pins {net} {
  global slack
  set pins {}
  foreach iterm [$net getITerms] {
    set rect [$iterm getBBox]
    lappend pins [list [expr {[$rect xMin] - $slack}] [expr {[$rect yMin] - $slack}] \
      [expr {[$rect xMax] + $slack}] [expr {[$rect yMax] + $slack}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [expr {[$box xMin] - $slack}] [expr {[$box yMin] - $slack}] \
          [expr {[$box xMax] + $slack}] [expr {[$box yMax] + $slack}]]
      }
    }
  }
  return $pins
}

# Every point of the shape must lie within the access distance of some pin.
# The shape is cut along its length by the grown pin boxes that span its
# width, and the pieces must join up from one end to the other.
proc is_pin_access {pins x0 y0 x1 y1} {
  if {$x1 - $x0 >= $y1 - $y0} {
    lassign [list $x0 $x1 $y0 $y1 0] start end across_low across_high axis
  } else {
    lassign [list $y0 $y1 $x0 $x1 1] start end across_low across_high axis
  }
  set pieces {}
  foreach pin $pins {
    lassign $pin left bottom right top
    if {$axis == 0} {
      lassign [list $left $right $bottom $top] low high side_low side_high
    } else {
      lassign [list $bottom $top $left $right] low high side_low side_high
    }
    if {$side_low <= $across_low && $across_high <= $side_high && $low <= $end && $start <= $high} {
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

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Wires and vias
# ----------------------------------------------------------------------------

set offending 0
set shapes    0
set unrouted  {}
set path_iterator [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]

foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins [net_pins $net]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom_layer [$via getBottomLayer]
        set top_layer    [$via getTopLayer]
        set label "[$bottom_layer getName]-[$top_layer getName] via"
      } else {
        set bottom_layer [$shape getTechLayer]
        set top_layer    $bottom_layer
        set label        [$bottom_layer getName]
      }
      set low  [$bottom_layer getRoutingLevel]
      set high [$top_layer getRoutingLevel]
      if {$low >= $trunk_bottom && $high <= $trunk_top} continue
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$high <= $trunk_bottom && [is_pin_access $pins $x0 $y0 $x1 $y1]} continue
      incr offending
      puts [format "off-trunk  %-40s %-10s (%s %s) (%s %s)" [$net getName] $label \
        [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_clock_layers: $shapes shapes on [llength $trunk_nets] trunk nets,\
  $offending off $trunk_low-$trunk_high beyond pin access (${access_um} um)"
if {[llength $unrouted] > 0} {
  puts "check_clock_layers: trunk nets without wires: [lrange $unrouted 0 9]"
  exit 1
}
if {$offending > 0} {
  puts "check_clock_layers: FAIL"
  exit 1
}
puts "check_clock_layers: PASS"
