# ============================================================================
# eco.tcl   Functional ECO on the routed top level
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set base_odb    $::env(BASE_ODB)
set base_chains $::env(BASE_CHAINS)
set patch_file  $::env(PATCH)

read_libraries
read_db $base_odb
read_constraints

source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

set report_dir $build_dir/reports
set final_dir  $build_dir/final
file mkdir $report_dir $final_dir
source $flow_dir/stage_reports.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set trunk_nets [clock_trunk_nets]
source $root_dir/$::env(TRUNK_ROUTING_HOOK)

# ----------------------------------------------------------------------------
# Base cells held in place
# ----------------------------------------------------------------------------

# Fill is taken out only where a new cell lands, and filled again at the
# end. Every other base cell is locked and kept from resizing.
set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch true
  }
}

# Fill cells by 2 um bins, so that the fill around a new cell is found
# without a walk over the whole die
set fill_removed {}
set fill_bins [dict create]
set bin_size [to_dbu 2.0]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
    dict lappend fill_bins "$bx,[expr {[$box yMin] / $bin_size}]" $inst
  }
}

proc clear_fill_around {insts margin} {
  global fill_removed fill_bins bin_size
  set reach [to_dbu $margin]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
        if {![dict exists $fill_bins "$bx,$by"]} continue
        set kept {}
        foreach fill [dict get $fill_bins "$bx,$by"] {
          if {[dict exists $fill_removed $fill]} continue
          set fill_box [$fill getBBox]
          if {[$fill_box xMax] <= $x0 || [$fill_box xMin] >= $x1 || [$fill_box yMax] <= $y0 || [$fill_box yMin] >= $y1} {
            lappend kept $fill
            continue
          }
          dict set fill_removed $fill [$fill getName]
          odb::dbInst_destroy $fill
        }
        dict set fill_bins "$bx,$by" $kept
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

# Synthesis names hold brackets that the database keeps escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set patch_cells     {}
set patch_registers {}
set rewired_nets    {}

proc base_net_of {ref} {
  global block
  lassign $ref kind name pin net_name
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: base pin $name/$pin and net $net_name not found"
      }
      return $net
    }
    port {
      return [port_logic_net $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: patch net $name used before its gate"
      }
      return $net
    }
    register {
      set net [$block findNet "[db_name $name]_$pin"]
      if {$net eq "NULL"} {
        error "eco: new register $name has no output net"
      }
      return $net
    }
  }
  error "eco: unknown reference $ref"
}

# A port's input buffer, and any delay cells behind it that feed a single
# load, are followed, so that new loads share the buffered net
proc port_logic_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [output_of $inst]
  }
  return $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

proc new_inst {name master_name} {
  global block db patch_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend patch_cells $inst
  return $inst
}

# New flops take the scan twin of the synthesized cell, as scan_insert.tcl
# does for the base
proc patch_register {name cell} {
  global patch_registers
  set name [db_name $name]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $cell -> drive vt]} {
    error "eco: no scan twin for $cell"
  }
  set inst [new_inst $name SDFHx${drive}_ASAP7_75t_$vt]
  [$inst findITerm QN] connect [new_net "${name}_QN"]
  lappend patch_registers $inst
}

proc patch_gate {name cell out_pin out_net pins} {
  set inst [new_inst $name $cell]
  [$inst findITerm $out_pin] connect [new_net $out_net]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [base_net_of $ref]
  }
}

# The clock of a new register is left to the clock step below, which takes
# the tree leaf of the nearest base register of the same clock
proc patch_connect {name pin ref} {
  global block rewired_nets
  set name [db_name $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {[lindex $ref 0] eq "clock"} {
    dict set ::register_clocks $name [lrange $ref 1 end]
    return
  }
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  if {$old ne "NULL"} {
    lappend rewired_nets $old
    $iterm disconnect
  }
  $iterm connect [base_net_of $ref]
  $inst setDoNotTouch $kept
}

set register_clocks [dict create]
set planned_removals {}
proc patch_remove {name cell} {
  lappend ::planned_removals $name
}

global_route -start_incremental
source $patch_file

# ----------------------------------------------------------------------------
# Logic that the patch replaced
# ----------------------------------------------------------------------------

# Walk back from each net that lost a load and remove every cell left
# driving nothing, buffers and delay cells of the old cones included
set removed {}
set frontier [lmap net $rewired_nets {$net getName}]
while {[llength $frontier] > 0} {
  set net [$block findNet [lindex $frontier end]]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  $driver setDoNotTouch false
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend frontier {*}$inputs
}

set stream [open $report_dir/eco_removed.rpt w]
puts $stream "# cell master (removed from the base)"
foreach item $removed {
  puts $stream $item
}
close $stream
set removed_names [lmap item $removed {lindex $item 0}]
set planned_removals [lmap name $planned_removals {db_name $name}]
set missed [lmap name $planned_removals {
  expr {$name in $removed_names ? [continue] : $name}
}]
puts "eco: [llength $removed] base cells removed, [llength $planned_removals] planned by the patch"
if {[llength $missed] > 0} {
  error "eco: gates that the patch replaces are still in use: $missed"
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects to, in a few
# passes so that cells joined only to other new cells follow them
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $patch_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {$neighbour in $patch_cells && ![dict exists $placed [$neighbour getName]]} continue
        lassign [inst_center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $patch_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the new registers
# ----------------------------------------------------------------------------

# The nearest base register of the same synthesized clock gives its tree
# leaf and its scan enable net
proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach inst $patch_registers {
  set name [$inst getName]
  if {![dict exists $register_clocks $name]} {
    error "eco: new register $name has no clock reference"
  }
  set best NULL
  set best_distance 0
  foreach sibling [lindex [dict get $register_clocks $name] 0] {
    set other [$block findInst [db_name $sibling]]
    if {$other eq "NULL"} continue
    set gap [distance $inst $other]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco: no base register clocked like $name"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lassign [inst_center $inst] x y
  puts [format "eco: %s at (%.1f, %.1f) clocked from the leaf of %s" $name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$best getName]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new register goes into the chain of the nearest base register that
# is not the last of its chain, right behind it, so that no chain changes
# its ends or the order of the rest. The shift order file follows.
set chains {}
set stream [open $base_chains]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {![regexp {^(\S+) (\S+)$} $line -> chain name]} {
    error "eco: unread line in $base_chains: $line"
  }
  lappend chains [list $chain $name]
}
close $stream

proc chain_successor {order index} {
  set chain [lindex $order $index 0]
  set next [lindex $order [expr {$index + 1}] ]
  if {$next eq "" || [lindex $next 0] ne $chain} {
    return ""
  }
  return [lindex $next 1]
}

foreach inst $patch_registers {
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set successor [chain_successor $chains $index]
    if {$successor eq ""} continue
    set other [$block findInst [lindex $chains $index 1]]
    if {$other eq "NULL"} {
      error "eco: chain register [lindex $chains $index 1] not found"
    }
    set gap [distance $inst $other]
    if {$best < 0 || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
  }
  set previous  [lindex $chains $best 1]
  set successor [$block findInst [chain_successor $chains $best]]
  set scan_in   [$successor findITerm SI]
  set scan_net  [$scan_in getNet]
  $successor setDoNotTouch false
  $scan_in disconnect
  [$inst findITerm SI] connect $scan_net
  $scan_in connect [[$inst findITerm QN] getNet]
  $successor setDoNotTouch true
  set chains [linsert $chains [expr {$best + 1}] [list [lindex $chains $best 0] [$inst getName]]]
  puts "eco: [$inst getName] stitched after $previous in chain [lindex $chains $best 0]"
}

set stream [open $build_dir/4_cts_scan_chains.txt w]
foreach entry $chains {
  puts $stream "[lindex $entry 0] [lindex $entry 1]"
}
close $stream

# ----------------------------------------------------------------------------
# Legal places and repair on the new logic
# ----------------------------------------------------------------------------

clear_fill_around $patch_cells 1.0
detailed_placement
check_placement

# Only the new cells can be sized or removed, since every base cell is
# kept from it. Buffers may go only onto nets that reach a new cell's
# input, clock nets aside, since repair elsewhere would change base
# logic that the estimates see differently from the base's extraction.
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $base_insts [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set touched 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set touched 0
    }
  }
  if {$touched} {
    incr open_nets
  } else {
    $net setDoNotTouch true
  }
}
puts "eco: repair may buffer $open_nets nets"

proc new_cells {} {
  global block base_insts
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_insts [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The flags' set logic sits by the result stream in the south band and
# the flags by the ring node in the west band. The repair puts buffers
# only at the ends of a wire that crosses the strips, which left its far
# end over the slew limit, so such a wire gets repeaters along an L path
# through the bands, on the side whose corner lies outside every block.
set repeater_master BUFx6f_ASAP7_75t_L
set repeater_length 60.0
set repeaters 0

proc inside_block {x y} {
  global block
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc repeat_long_net {net} {
  global repeater_master repeater_length repeaters
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} return
  lassign [inst_center [$driver getInst]] dx dy
  set reach [to_dbu $repeater_length]
  set far {}
  foreach load $loads {
    lassign [inst_center [$load getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} return

  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign [inst_center [$load getInst]] lx ly
    incr sum_x $lx
    incr sum_y $ly
  }
  set cx [expr {$sum_x / [llength $far]}]
  set cy [expr {$sum_y / [llength $far]}]
  set corner [list $cx $dy]
  if {[inside_block $cx $dy]} {
    set corner [list $dx $cy]
  }
  set path [list [list $dx $dy] $corner [list $cx $cy]]
  set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set count [expr {int(ceil(double($length) / $reach)) - 1}]
  if {$count < 1} return

  # Points evenly along the path, each repeater driving the next
  set step [expr {double($length) / ($count + 1)}]
  set upstream $net
  set moved $far
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$step * $index}]
    lassign [lindex $path 0] x0 y0
    lassign [lindex $path 1] x1 y1
    set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along > $first} {
      lassign [lindex $path 2] x2 y2
      set rest [expr {$along - $first}]
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($x2 == $x1 ? 0 : $rest) }]
      set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($y2 == $y1 ? 0 : $rest) }]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($x1 == $x0 ? 0 : $along)}]
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($y1 == $y0 ? 0 : $along)}]
    }
    set name [format "eco_repeater_%03d" $repeaters]
    incr repeaters
    set inst [new_inst $name $repeater_master]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set output [new_net ${name}_net]
    [$inst findITerm A] connect $upstream
    [$inst findITerm Y] connect $output
    set upstream $output
  }
  foreach load $moved {
    set inst [$load getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $load disconnect
    $load connect $upstream
    $inst setDoNotTouch $kept
  }
  puts "eco: [$net getName] gets $count repeaters over [format %.0f [expr {$length / 1000.0}]] um"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  repeat_long_net $net
}
clear_fill_around [new_cells] 1.0
detailed_placement
check_placement

estimate_parasitics -placement
set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 60
unset_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
clear_fill_around [new_cells] 1.0
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
hold_cells_only
repair_timing -hold -hold_margin $hold_margin
all_cells_again
clear_fill_around [new_cells] 1.0
detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

hold_cells_only
source $root_dir/$::env(ROUTED_REPAIR_HOOK)
all_cells_again

source $root_dir/$::env(ROUTE_CLEANUP_HOOK)
puts "eco route: $markers markers left"

# ----------------------------------------------------------------------------
# Fill, views and checks
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  $net setDoNotTouch false
}
foreach {name status} $base_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
    $inst setDoNotTouch false
  }
}

filler_placement -prefix FILLER_ECO_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

set stream [open $report_dir/eco_fill_removed.rpt w]
puts $stream "# base fill cells taken out for the new cells"
foreach name [dict values $fill_removed] {
  puts $stream $name
}
close $stream
check_placement

source $root_dir/$::env(WIRING_CHECK_HOOK)
puts "eco: $markers router markers, $wiring_faults wiring faults"

# Cells added, by class: the patch's logic and scan registers, the
# repeaters of its long wires, and the repair's buffers
set added [dict create]
set classes [dict create]
set register_names [lmap inst $patch_registers {$inst getName}]
set stream [open $report_dir/eco_added_cells.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match FILLER* $master] || [dict exists $base_insts $name]} continue
  dict incr added $master
  if {$name in $register_names} {
    set class scan_registers
  } elseif {[string match eco_repeater_* $name]} {
    set class repeaters
  } elseif {[string match eco_* $name]} {
    set class patch_logic
  } elseif {[string match HB* $master]} {
    set class hold_buffers
  } else {
    set class design_and_setup_repair
  }
  dict incr classes $class
  puts $stream $name
}
close $stream
set stream [open $report_dir/eco_added.rpt w]
puts $stream "# class count (cells added to the base, fill aside)"
foreach class {patch_logic scan_registers repeaters design_and_setup_repair hold_buffers} {
  puts $stream [format "%-24s %d" $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]]
}
puts $stream [format "%-24s %d" total [tcl::mathop::+ {*}[dict values $classes]]]
puts $stream ""
puts $stream "# master count"
dict for {master count} $added {
  puts $stream "$master $count"
}
close $stream

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_def     $final_dir/$level.def
write_verilog $final_dir/$level.v

source $flow_dir/clock_layers.tcl
set off_layer [clock_segments_off_layers $trunk_layers $report_dir/6_final_clock_layers.rpt]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef  $final_dir/$level.spef
stage_reports 6_final

set faults {}
if {$markers > 0}       { lappend faults "$markers router markers" }
if {$wiring_faults > 0} { lappend faults "$wiring_faults wiring faults" }
if {$off_layer > 0}     { lappend faults "$off_layer clock trunk segments off $trunk_layers" }
if {[llength $faults] > 0} {
  error "eco: [join $faults {, }]"
}
