# ============================================================================
# tile_clock.tcl   Clock trunk of mxu_tile to the strips
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc add_trunk_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# ----------------------------------------------------------------------------
# Strip clock pins and the north band
# ----------------------------------------------------------------------------

set clock_net  [[$block findBTerm clk] getNet]
set strip_pins {}
set strips_top 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "mxu_strip"} continue
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend strip_pins [list $x $iterm]
  set strips_top [expr {max($strips_top, [[$inst getBBox] yMax] / double($dbu))}]
}
set strip_pins [lsort -real -index 0 $strip_pins]
if {[llength $strip_pins] != 4} {
  error "tile_clock: expected four strip clock pins on clk, found [llength $strip_pins]"
}

set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set band_y   [expr {($strips_top + $core_top) / 2.0}]
set pin_box  [[$block findBTerm clk] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The root stands under the clock pin. Two branch buffers, midway between
# strips 0 and 1 and between strips 2 and 3, each drive two strip drivers
# over the same length of M6 in the band. A strip driver stands on the
# strip's edge right over its clock pin, so that the strip pin is reached by
# pin access alone and no clock wire crosses a strip.
set root_y [expr {$core_top - 0.27}]
set root_net [add_trunk_buffer clk_root BUFx16f_ASAP7_75t_L $pin_x $root_y $clock_net]

set driver_y [expr {$strips_top + 0.3}]
set trunk_cells {clk_root}
set block_branches {}
set index 0
foreach {side first second} {west 0 1 east 2 3} {
  lassign [lindex $strip_pins $first]  first_x  first_iterm
  lassign [lindex $strip_pins $second] second_x second_iterm
  set x [expr {($first_x + $second_x) / 2.0}]
  set branch_net [add_trunk_buffer clk_branch_$side BUFx12f_ASAP7_75t_L $x $band_y $root_net]
  lappend trunk_cells clk_branch_$side
  lappend block_branches clk_branch_$side
  puts [format "clock: branch %-5s at %7.2f %6.2f to strips at %7.2f and %7.2f" \
    $side $x $band_y $first_x $second_x]

  foreach strip_x [list $first_x $second_x] iterm [list $first_iterm $second_iterm] {
    set name clk_strip$index
    set net [add_trunk_buffer $name BUFx12f_ASAP7_75t_L [expr {$strip_x - 0.6}] $driver_y $branch_net]
    $iterm disconnect
    $iterm connect $net
    lappend trunk_cells $name
    incr index
  }
}

# The level's own registers, SRAMs and clock gates hang on a core branch
# beside the root. The tree below it is built by the tree builder and then
# delayed as a whole to the strips' mean arrival.
set core_net [add_trunk_buffer clk_branch_core BUFx12f_ASAP7_75t_L $pin_x $band_y $root_net]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] eq [$block findInst clk_root]} continue
  $iterm disconnect
  $iterm connect $core_net
}
lappend trunk_cells clk_branch_core
set core_branch clk_branch_core
