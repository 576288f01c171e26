# ============================================================================
# tile_floorplan.tcl   Outline, strips, SRAMs, keep-out, pins and grid
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $netlist
link_design $level

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sizes in um, derived in the floorplan document
set core_margin    1.08
set west_band      36.72
set south_band     51.30
set north_band     12.15
set strip_channel  8.10
set east_margin    2.16
set keepout_size   40.0

set strips [macros_of mxu_strip]
if {[llength $strips] != 4} {
  error "floorplan: expected four mxu_strip instances, found $strips"
}
lassign [macro_size [lindex $strips 0]] strip_width strip_height
set strip_pitch [expr {$strip_width + $strip_channel}]

set die_width  [expr {$west_band + 4 * $strip_width + 3 * $strip_channel + $east_margin}]
set die_height [expr {$south_band + $strip_height + $north_band}]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_file

source $flow_dir/scan_insert.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The monitor's corner holds no cells and no wires on M1 to M7: its rows
# are cut back, so that no tap lands there, and every layer is obstructed
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_top  $keepout_size
set keepout [list $keepout_left 0 $die_width $keepout_top]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [to_dbu $keepout_top] || [$box xMax] <= [to_dbu $keepout_left]} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites   [expr {([to_dbu $keepout_left] - $origin_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient \
      HORIZONTAL $sites $site_width
  }
}

create_blockage -region $keepout
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    {*}[lmap value $keepout {to_dbu $value}]
}

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

# Four strips west to east, on the same rows, so that activation pins of
# neighbours face each other across the plain channels. Each strip is
# snapped onto the top's tracks, because its pins lie on its own tracks and
# the router reaches none that is off the top's.
set strip_bottom $south_band
set index 0
foreach name $strips {
  set left [expr {$west_band + $index * $strip_pitch}]
  place_macro -macro_name $name -location [list $left $strip_bottom] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
set strip_top [expr {$strip_bottom + $strip_height}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Activation and activation scale SRAMs stand in the west band with their
# pin edges facing west, towards the loader and the activation ports; the
# row skew outputs cross them on M5 and M6 to the first strip
set activation_srams [macros_of fakeram_256x64]
set scale_srams      [macros_of fakeram_32x46]
set output_srams     [macros_of fakeram7_64x256]
if {[llength $activation_srams] != 2 || [llength $scale_srams] != 2 ||
    [llength $output_srams] != 1} {
  error "floorplan: SRAMs missing: $activation_srams $scale_srams $output_srams"
}

lassign [macro_size [lindex $activation_srams 0]] sram_width sram_height
lassign [macro_size [lindex $scale_srams 0]] scale_width scale_height
set sram_right [expr {$west_band - 6.0}]
set sram_left  [expr {$sram_right - $sram_width}]

set y [expr {$strip_bottom + 4.0}]
foreach name $activation_srams {
  place_macro -macro_name $name -location [list $sram_left $y] -orientation R0
  set y [expr {$y + $sram_height + 4.0}]
}
foreach name $scale_srams {
  place_macro -macro_name $name -location [list [expr {$sram_right - $scale_width}] $y] \
    -orientation R0
  set y [expr {$y + $scale_height + 4.0}]
}

# Output buffer in the south band, west of the keep-out, its pins facing
# the drain collection under the middle strips
lassign [macro_size [lindex $output_srams 0]] buffer_width buffer_height
set buffer_left [expr {$keepout_left - 4.0 - $buffer_width}]
place_macro -macro_name [lindex $output_srams 0] \
  -location [list $buffer_left [expr {$core_bottom + 1.08}]] -orientation R0

foreach name [concat $activation_srams $scale_srams $output_srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West edge: activation load below the SRAMs, command stream, ring, reset
# and test ports above them
set west_low [concat act_valid act_ready [ports_like act_data*]]
place_pin_row $west_low $pin_layer_horizontal 0 [expr {$strip_bottom - 2.0}] 0 -$pin_pitch

set west_high [concat \
  cmd_valid cmd_ready [ports_like cmd_data*] \
  ring_clk ring_rst_n ring_in_valid [ports_like ring_in_data*] \
  ring_out_valid [ports_like ring_out_data*] \
  rst_n scan_en test_mode [ports_like scan_in*] [ports_like scan_out*]]
place_pin_row $west_high $pin_layer_horizontal 0 [expr {$core_top - 1.0}] 0 -$pin_pitch

# North edge: the clock over the middle of the strips, weight load beside it
set strips_middle [expr {$west_band + (4 * $strip_width + 3 * $strip_channel) / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list $strips_middle $die_height] -force_to_die_boundary

set north [concat wgt_valid wgt_ready [ports_like wgt_data*]]
set start [expr {$strips_middle - 2.0 - $pin_pitch * [llength $north]}]
place_pin_row $north $pin_layer_vertical $start $die_height $pin_pitch 0

# South edge: result stream west of the output buffer and the keep-out
set south [concat res_valid res_ready [ports_like res_data*]]
set start [expr {$buffer_left - 4.0 - $pin_pitch * [llength $south]}]
place_pin_row $south $pin_layer_vertical $start 0 $pin_pitch 0

check_pins_placed

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

# Rows stop two rows short of a macro's north and south edges, so that the
# strip clock drivers stand within pin access of the strips' clock pins
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -endcap_master $tap_master -halo_width_x 2 -halo_width_y 0.54

source $flow_dir/tile_pdn.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
