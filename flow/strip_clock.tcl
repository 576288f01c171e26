# ============================================================================
# strip_clock.tcl   Clock spine and row branches of mxu_strip
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spine channel and rows from the PE regions
# ----------------------------------------------------------------------------

set row_centres [dict create]
set channel_left  -1
set channel_right -1
set pe_top        0
foreach region [$block getRegions] {
  if {![regexp {^pe_r(\d+)_(west|east)$} [$region getName] -> row side]} continue
  set box [lindex [$region getBoundaries] 0]
  dict set row_centres $row [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$side eq "west"} {
    set channel_left  [expr {[$box xMax] / double($dbu)}]
  } else {
    set channel_right [expr {[$box xMin] / double($dbu)}]
  }
  set pe_top [expr {max($pe_top, [$box yMax] / double($dbu))}]
}
if {[dict size $row_centres] != 4 || $channel_left < 0 || $channel_right < 0} {
  error "strip_clock: PE regions pe_r<row>_<side> not found"
}
set spine_x [expr {($channel_left + $channel_right) / 2.0}]
set rows    [lsort -integer [dict keys $row_centres]]

# ----------------------------------------------------------------------------
# Cells of the trunk
# ----------------------------------------------------------------------------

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

# The root stands under the clock pin, below the SRAM row, so that the port
# sees one input. It drives the middle of the spine, and the spine's middle
# buffer drives one branch buffer for each PE row and one for the logic in
# the channel between the SRAMs, which halves the spine's length per driver.
set clock_net [[$block findBTerm clk] getNet]
set root_y    [expr {$pe_top + 0.6}]
set spine_y   [expr {([dict get $row_centres [lindex $rows 0]] + \
  [dict get $row_centres [lindex $rows end]]) / 2.0}]

set root_net  [add_trunk_buffer clk_root  BUFx12f_ASAP7_75t_L $spine_x $root_y  $clock_net]
set spine_net [add_trunk_buffer clk_spine BUFx16f_ASAP7_75t_L $spine_x $spine_y $root_net]

# ----------------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------------

# A sink above the PE rows joins the north branch, every other one the row
# whose band holds it
set branch_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_root"} continue
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y / double($dbu)}]
  set branch north
  if {$y < $pe_top} {
    set best 1e9
    foreach row $rows {
      set gap [expr {abs($y - [dict get $row_centres $row])}]
      if {$gap < $best} {
        set best $gap
        set branch row$row
      }
    }
  }
  dict lappend branch_sinks $branch $iterm
}

set branch_places [list north [expr {$pe_top + 0.6}]]
foreach row $rows {
  lappend branch_places row$row [dict get $row_centres $row]
}

set trunk_cells {clk_root clk_spine}
foreach {branch y} $branch_places {
  if {![dict exists $branch_sinks $branch]} continue
  set net [add_trunk_buffer clk_branch_$branch BUFx12f_ASAP7_75t_L $spine_x $y $spine_net]
  foreach iterm [dict get $branch_sinks $branch] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend trunk_cells clk_branch_$branch
  puts [format "clock: branch %-6s at %6.2f %6.2f  %4d sinks" \
    $branch $spine_x $y [llength [dict get $branch_sinks $branch]]]
}
