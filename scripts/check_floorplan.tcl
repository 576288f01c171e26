# ============================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ============================================================================
#
# LEVEL=mxu_strip BUILD_DIR=build/mxu_strip PLACED_DEF=... [FLOORPLAN_DEF=...]
#   [SCAN_REPORT=...] openroad -no_splash -exit scripts/check_floorplan.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set placed_def $::env(PLACED_DEF)
set floorplan_def ""
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
}
set scan_report [file join [file dirname $placed_def] scan_chains.txt]
if {[info exists ::env(SCAN_REPORT)]} {
  set scan_report $::env(SCAN_REPORT)
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set aspect_min        2.5
set aspect_max        4.0
set utilization       48.0
set utilization_slack 2.0
set channel_max       10.0
set keepout_size      40.0
set keepout_layers    {M1 M2 M3 M4 M5 M6 M7}
set chain_flop_max    2000
set place_tolerance   0.5

set top_layer   [dict get {mxu_strip 6 mxu_tile 7} $level]
set chain_count [dict get {mxu_strip 3 mxu_tile 2} $level]

# Pin sides, first match wins
set pin_sides [dict get {
  mxu_strip {
    act_in_*     west
    act_out_*    east
    drain_data*  south
    seq_drain    south
    *            north
  }
  mxu_tile {
    act_*        west
    cmd_*        west
    ring_*       west
    rst_n        west
    scan_*       west
    test_mode    west
    wgt_*        north
    clk          north
    res_*        south
  }
} $level]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

set failures 0
proc fail {item message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $item: $message"
}

proc note {item message} {
  puts "check_floorplan: $item: $message"
}

proc load_def {def} {
  global tech_lef cell_lefs macro_lefs
  if {![file exists $def]} {
    error "no DEF $def"
  }
  set db [odb::dbDatabase_create]
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    if {![file exists $lef]} {
      error "no LEF $lef"
    }
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    error "DEF $def not read"
  }
  return [$chip getBlock]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "no metal layer $name"
  }
  return $number
}

# Core box from the rows, and the area that report_design_area counts
proc core_box {block} {
  set boxes [lmap row [$block getRows] {$row getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x0 $y0 $x1 $y1]
}

proc utilization_pct {block core} {
  lassign $core x0 y0 x1 y1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
}

proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 &&
                [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc covers {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 &&
                [$box yMin] <= $y0 && [$box yMax] >= $y1}]
}

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

set block [load_def $placed_def]
set dbu   [[[$block getChip] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core  [core_box $block]
note outline [format "%s die %.2f x %.2f um, %d instances" \
  [file tail $placed_def] $die_width $die_height [llength [$block getInsts]]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

if {$level eq "mxu_strip"} {
  set aspect [expr {$die_height / $die_width}]
  note aspect [format "1:%.2f" $aspect]
  if {$aspect < $aspect_min || $aspect > $aspect_max} {
    fail aspect [format "height to width %.2f outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
  }

  if {$floorplan_def eq ""} {
    fail utilization "no floorplan DEF given"
  } else {
    set floorplan_block [load_def $floorplan_def]
    set floorplan_pct [utilization_pct $floorplan_block [core_box $floorplan_block]]
    note utilization [format "%.1f%% at the floorplan, %.1f%% placed" \
      $floorplan_pct [utilization_pct $block $core]]
    if {abs($floorplan_pct - $utilization) > $utilization_slack} {
      fail utilization [format "%.1f%% at the floorplan, target %.0f%% +/- %.0f" \
        $floorplan_pct $utilization $utilization_slack]
    }
  }
} else {
  note utilization [format "%.1f%% placed" [utilization_pct $block $core]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [layer_number [lindex [split $range -] end]]
  note layers "$kind $range"
  if {$highest > $top_layer} {
    fail layers "$kind layers $range reach above M$top_layer"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

foreach inst $macro_insts {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX}} {
    fail macro "[$inst getName] is rotated ($orient)"
  }
  if {![$inst isPlaced]} {
    fail macro "[$inst getName] is not placed"
  }
}

proc macros_named {master_name} {
  global macro_insts
  set found {}
  foreach inst $macro_insts {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

lassign $core core_left core_bottom core_right core_top
set tolerance [expr {round($place_tolerance * $dbu)}]

if {$level eq "mxu_strip"} {
  set weight_srams [macros_named fakeram7_128x64]
  set scale_srams  [macros_named fakeram7_64x21]
  if {[llength $weight_srams] != 2 || [llength $scale_srams] != 1} {
    fail macro "expected two fakeram7_128x64 and one fakeram7_64x21,\
      found [llength $weight_srams] and [llength $scale_srams]"
  } else {
    lassign $weight_srams west east
    foreach inst $weight_srams side {west east} orient {MY R0} {
      set box [$inst getBBox]
      note macro [format "%s %s weight SRAM at %.2f %.2f %s" [$inst getName] $side \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
      if {[$inst getOrient] ne $orient} {
        fail macro "[$inst getName] ($side weight SRAM) is [$inst getOrient], not $orient"
      }
      set edge [expr {$side eq "west" ? [$box xMin] - $core_left : $core_right - [$box xMax]}]
      if {abs($edge) > $tolerance || abs($core_top - [$box yMax]) > $tolerance} {
        fail macro [format "%s (%s weight SRAM) is not in the north %s corner of the core" \
          [$inst getName] $side $side]
      }
    }
    set scale [lindex $scale_srams 0]
    if {[$scale getOrient] ne "R0"} {
      fail macro "[$scale getName] (scale SRAM) is [$scale getOrient], not R0"
    }
  }
} else {
  set strips [macros_named mxu_strip]
  if {[llength $strips] != 4} {
    fail strips "expected four mxu_strip instances, found [llength $strips]"
  } else {
    set row_bottom [[[lindex $strips 0] getBBox] yMin]
    set previous ""
    foreach inst $strips {
      set box [$inst getBBox]
      if {[$box yMin] != $row_bottom} {
        fail strips "[$inst getName] is not in the row of [[lindex $strips 0] getName]"
      }
      if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        note strips [format "channel %s to %s %.2f um" [$previous getName] [$inst getName] $channel]
        if {$channel <= 0 || $channel > $channel_max} {
          fail strips [format "channel %s to %s is %.2f um, limit %.1f" \
            [$previous getName] [$inst getName] $channel $channel_max]
        }
      }
      set previous $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

if {$level eq "mxu_tile"} {
  set size [expr {round($keepout_size * $dbu)}]
  set keepout [list [expr {[$die xMax] - $size}] [$die yMin] [$die xMax] [expr {[$die yMin] + $size}]]

  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail keepout "no placement blockage covers the keep-out"
  }

  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $keepout]} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  foreach layer_name $keepout_layers {
    if {$layer_name ni $obstructed} {
      fail keepout "no routing blockage on $layer_name covers the keep-out"
    }
  }

  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders] > 0} {
    fail keepout "[llength $intruders] cells in the keep-out, first [lindex $intruders 0]"
  }

  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      fail keepout "row [$row getName] reaches into the keep-out"
    }
  }

  set wired {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $keepout_layers && [overlaps $box $keepout]} {
          dict set wired "[$net getName] [$layer getName]" 1
        }
      }
    }
  }
  foreach entry [dict keys $wired] {
    fail keepout "wire of $entry in the keep-out"
  }
  note keepout [format "%.2f %.2f %.2f %.2f um checked" \
    {*}[lmap value $keepout {um $value}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc centre {box axis} {
  return [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2}]
}

proc pin_side {box} {
  global die
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return none
}

set pin_count 0
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail pins "$name has no shape"
    continue
  }
  set layer [$box getTechLayer]
  if {[layer_number [$layer getName]] > $top_layer} {
    fail pins "$name is on [$layer getName], above M$top_layer"
  }

  set wanted ""
  dict for {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set side [pin_side $box]
  if {$wanted eq ""} {
    fail pins "$name has no side in the floorplan"
  } elseif {$side ne $wanted} {
    fail pins "$name is on the $side edge, not $wanted"
  }

  if {$level eq "mxu_strip" && [string match act_out_* $name]} {
    set partner [$block findBTerm [string map {act_out_ act_in_} $name]]
    if {$partner eq "NULL" || [pin_box $partner] eq ""} {
      fail pins "$name has no placed act_in_ partner"
    } elseif {[centre [pin_box $partner] y] != [centre $box y]} {
      fail pins [format "%s at y %.3f, its act_in_ partner at %.3f um" $name \
        [um [centre $box y]] [um [centre [pin_box $partner] y]]]
    }
  }
  if {$level eq "mxu_strip" && [string match *drain* $name] && [$box xMax] > $middle} {
    fail pins [format "%s at x %.2f um, east of the middle" $name [um [centre $box x]]]
  }
  if {$level eq "mxu_tile" && [string match res_* $name] &&
      [$box xMax] > [lindex $keepout 0]} {
    fail pins [format "%s at x %.2f um, not west of the keep-out" $name [um [centre $box x]]]
  }
}
note pins "$pin_count signal pins checked"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

note scan "settings: $scan_chain_count chains, at most $scan_chain_limit flops each"
if {$scan_chain_count != $chain_count} {
  fail scan "the flow builds $scan_chain_count chains, not $chain_count"
}
if {$scan_chain_limit > $chain_flop_max} {
  fail scan "the flow allows $scan_chain_limit flops a chain, above $chain_flop_max"
}

# Walk each chain back from scan_out through SI pins and buffers to scan_in
proc trace_chain {chain} {
  global block
  set out_port [$block findBTerm scan_out\[$chain\]]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    return [list error "no connected port scan_out\[$chain\]"]
  }
  set net [$out_port getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return [list done [lreverse $flops]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list error "net [$net getName] has no driver"]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list error "[$inst getName] ($master) drives the chain"]
    }
    if {$net eq "NULL"} {
      return [list error "open input before [$inst getName]"]
    }
  }
  return [list error "no scan_in\[$chain\] after 100000 steps"]
}

# Spare flops stay off the chains by plan (floorplan, section 13)
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
note scan "$spare_flops spare flops left off the chains"

set traced {}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] status result
  if {$status eq "error"} {
    fail scan "chain $chain: $result"
    continue
  }
  set length [llength $result]
  incr on_chains $length
  dict set traced $chain $length
  note scan "chain $chain: $length flops traced"
  if {$length > $chain_flop_max} {
    fail scan "chain $chain holds $length flops, limit $chain_flop_max"
  }
  foreach inst $result {
    if {[regexp {reset_sync|DFFASR} "[$inst getName] [[$inst getMaster] getName]"]} {
      fail scan "chain $chain holds the reset synchronizer flop [$inst getName]"
    }
    if {[string match spare_* [$inst getName]]} {
      fail scan "chain $chain holds the spare flop [$inst getName]"
    }
  }
}
if {$on_chains != $scan_flops} {
  fail scan "$on_chains of $scan_flops scan flops lie on the chains"
}

# The stitching report must agree with the netlist
if {![file exists $scan_report]} {
  fail scan "no chain report $scan_report"
} else {
  set reported {}
  set channel [open $scan_report]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} {
      dict incr reported [lindex $line 0]
    }
  }
  close $channel
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set listed 0
    if {[dict exists $reported $chain]} {
      set listed [dict get $reported $chain]
    }
    if {[dict exists $traced $chain] && $listed != [dict get $traced $chain]} {
      fail scan "chain $chain: the report lists $listed flops, the netlist holds\
        [dict get $traced $chain]"
    }
  }
  if {[dict size $reported] != $chain_count} {
    fail scan "the report lists [dict size $reported] chains, not $chain_count"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $level FAIL, $failures violations"
  exit 1
}
puts "check_floorplan: $level PASS"
exit 0
