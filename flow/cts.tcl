# ============================================================================
# cts.tcl   Clock trunk, tree, skew trim and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/3_place.odb
read_layout_constraints

source $rc_file
set_wire_rc -clock -layer $trunk_rc_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
source $flow_dir/stage_reports.tcl

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk_cells {}
source $flow_dir/[dict get {mxu_strip strip mxu_tile tile} $level]_clock.tcl
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# The single-strength gate's output edge runs past 60 ps on the longer
# gated branches, so every clock gate takes the double-strength cell
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# ----------------------------------------------------------------------------
# Tree below the trunk
# ----------------------------------------------------------------------------

# Small sink clusters keep the slew at the registers near 40 ps; without
# them the leaf buffers drove whole PE columns at 85 ps
source $root_dir/$::env(CLOCK_TREE_HOOK)

# A gate that drives three or more leaf buffers takes the triple-strength
# cell: with the double one such a net in a PE reached 61 ps at SS once
# routed
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_L"} continue
  set loads 0
  foreach iterm [[output_of $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 3} {
    $inst swapMaster $strong_gate
  }
}
detailed_placement

set ::clock_tree_built 1
read_layout_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Skew trim
# ----------------------------------------------------------------------------

# The tree builder balances the branches behind the clock gates coarsely
# (about 55 ps in this design). Each leaf driver whose registers arrive
# more than the aim before the latest ones gets a delay buffer at its input.

# SRAM clock drivers are not delayed to the latest registers: the SRAM
# inputs need about 50 ps of hold, and an earlier SRAM clock needs fewer
# delay cells there, while the write paths have hundreds of ps to spare
proc sram_driver {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [[output_of $inst] getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set first_scene [[lindex [sta::scenes] 0] name]
for {set round 1} {$round <= 4} {incr round} {
  set arrivals [leaf_driver_arrivals $first_scene]
  set latest -1e9
  dict for {driver entry} $arrivals {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}[lindex $entry 1]])}]
  }
  set delayed 0
  dict for {driver entry} $arrivals {
    lassign $entry input times
    if {[mean $times] >= $latest - $skew_aim} continue
    if {[sram_driver $driver]} continue
    set iterm [sta::sta_to_db_pin $input]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [list $input] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_trim -net_name clk_trim_net
    incr delayed
  }
  puts "clock: trim round $round, latest arrival [format %.1f $latest] ps, $delayed drivers delayed"
  if {$delayed == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Balance to the hardened blocks
# ----------------------------------------------------------------------------

# The level's own sinks are delayed as one, a buffer at a time at the core
# branch's input, while that brings their mean arrival nearer the blocks'
# mean at the worse corner. A buffer's delay at each corner is taken from
# the one before it.
proc arrival_gaps {} {
  set gaps {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set own {}
    foreach pin [clock_sink_pins] {
      set time [clock_pin_arrival $pin $name]
      if {$time ne ""} {
        lappend own $time
      }
    }
    lappend gaps [expr {[mean [block_clock_arrivals $name]] - [mean $own]}]
  }
  return $gaps
}

proc largest_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

# Routing brought the top's own sinks 15 to 19 ps earlier at SS and 8 to
# 11 ps earlier at FF against the strips than this stage's estimates (runs
# r09 and r12), so the own sinks are aimed that much later here. Where they
# stand too late, the strips' two branches are delayed instead, a buffer
# each at a time.
set routed_shift {SS 17.0 FF 9.5}

proc aim_errors {gaps} {
  global routed_shift
  return [lmap gap $gaps scene [sta::scenes] {
    expr {$gap + [dict get $routed_shift [$scene name]]}
  }]
}

if {[llength $blocks] > 0} {
  unset_dont_touch [get_cells [concat $core_branch $block_branches]]
  set errors [aim_errors [arrival_gaps]]
  set steps  [lmap error $errors {expr {10.0}}]
  for {set round 1} {$round <= 24} {incr round} {
    puts "clock: blocks' mean arrival less own mean, off its aim by [join [lmap error $errors {format %.1f $error}] { }] ps"
    set own_late [expr {[mean $errors] < 0}]
    set sign     [expr {$own_late ? -1 : 1}]
    set expected [lmap error $errors step $steps {expr {$error - $sign * $step}}]
    if {[largest_gap $expected] >= [largest_gap $errors]} break
    set delayed [expr {$own_late ? $block_branches : [list $core_branch]}]
    foreach branch $delayed {
      lassign [[$block findInst $branch] getLocation] x y
      insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins $branch/A]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_delay -net_name clk_delay_net
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $errors
    set errors [aim_errors [arrival_gaps]]
    set steps  [lmap old $previous new $errors {expr {abs($old - $new)}}]
  }
  foreach inst [$block getInsts] {
    if {[string match clk_delay* [$inst getName]]} {
      lappend trunk_cells [$inst getName]
    }
  }
  set_dont_touch [get_cells $trunk_cells]
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/scan_order.tcl

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------

set trunk_nets [clock_trunk_nets]
source $root_dir/$::env(TRUNK_ROUTING_HOOK)
puts "clock: [llength $trunk_nets] trunk nets on $trunk_layers"

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
hold_cells_only
repair_timing -hold -hold_margin $hold_margin
all_cells_again
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
stage_reports 4_cts

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
