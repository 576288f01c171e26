# ============================================================================
# strip_floorplan.tcl   Outline, macros, PE regions, pins and grid of mxu_strip
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $netlist
link_design $level

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sizes in um, derived in the floorplan document
set die_width       53.46
set die_height      143.64
set core_margin     1.08
set spine_width     4.32
set band_gap        2.16
set south_margin    2.16

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_file

source $flow_dir/scan_insert.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Weight SRAMs in the north corners with their pin edges facing the centre
# channel. The kit's pins all lie on the west edge, so the western macro is
# mirrored about the y axis and neither is rotated.
set weight_srams [macros_of fakeram7_128x64]
set scale_srams  [macros_of fakeram7_64x21]
if {[llength $weight_srams] != 2 || [llength $scale_srams] != 1} {
  error "floorplan: expected two weight SRAMs and one scale SRAM,\
    found $weight_srams $scale_srams"
}

lassign [macro_size [lindex $weight_srams 0]] weight_width weight_height

set sram_bottom   [expr {$core_top - $weight_height}]
set channel_left  [expr {$core_left + $weight_width}]
set channel_right [expr {$core_right - $weight_width}]

place_macro -macro_name [lindex $weight_srams 0] \
  -location [list $core_left $sram_bottom] -orientation MY
place_macro -macro_name [lindex $weight_srams 1] \
  -location [list $channel_right $sram_bottom] -orientation R0

# Scale SRAM at the foot of the channel, centred, so that equal gaps of
# about 6 um stay free in front of both weight SRAMs' pin edges, and its
# outputs sit over PE row 0
lassign [macro_size [lindex $scale_srams 0]] scale_width scale_height
set scale_left [expr {($channel_left + $channel_right - $scale_width) / 2.0}]
place_macro -macro_name [lindex $scale_srams 0] \
  -location [list $scale_left $sram_bottom] -orientation R0

foreach name [concat $weight_srams $scale_srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# PE regions
# ----------------------------------------------------------------------------

# One region per PE, rows 0 to 3 from north to south, columns 0 and 1 from
# west to east, with the clock spine channel between the columns
set pe_top     [expr {$sram_bottom - $band_gap}]
set pe_bottom  [expr {$core_bottom + $south_margin}]
set pe_height  [expr {($pe_top - $pe_bottom) / 4.0}]
set pe_width   [expr {($core_right - $core_left - $spine_width) / 2.0}]

# PE instances are g_row[R].u_pe_west and g_row[R].u_pe_east, kept as
# modules in synthesis so that every cell carries the instance name
set pe_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_pe_[^/]+)/} [$inst getName] -> pe]} {
    dict lappend pe_cells $pe $inst
  }
}
if {[dict size $pe_cells] != 8} {
  error "floorplan: expected 8 PE instances *u_pe_*, found [dict keys $pe_cells]"
}

set pe_rows [dict create]
dict for {pe insts} $pe_cells {
  if {![regexp {(\d+)\D+(west|east)$} $pe -> row side]} {
    error "floorplan: no row and column in the PE name $pe"
  }
  set column [expr {$side eq "west" ? 0 : 1}]
  set left   [expr {$core_left + $column * ($pe_width + $spine_width)}]
  set top    [expr {$pe_top - $row * $pe_height}]
  set bottom [expr {$top - $pe_height}]
  dict set pe_rows $row [expr {($top + $bottom) / 2.0}]

  set region [odb::dbRegion_create $block pe_r${row}_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $left] [to_dbu $bottom] \
    [to_dbu [expr {$left + $pe_width}]] [to_dbu $top]
  set group [odb::dbGroup_create $region pe_r${row}_$side]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: %-10s row %d column %d  %6.2f %6.2f %6.2f %6.2f  %d cells" \
    $pe $row $column $left $bottom [expr {$left + $pe_width}] $top [llength $insts]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Activations at each PE row's height, the same on both edges, so that
# strips line up across the top's channels
dict for {row centre} $pe_rows {
  foreach side {in out} x [list 0 $die_width] {
    set names {}
    for {set bit [expr {8 * $row}]} {$bit < 8 * $row + 8} {incr bit} {
      lappend names act_${side}_data\[$bit\]
    }
    for {set bit [expr {8 * $row}]} {$bit < 8 * $row + 8} {incr bit} {
      lappend names act_${side}_scale\[$bit\]
    }
    foreach flag {valid block_end tile_end} {
      lappend names act_${side}_${flag}\[$row\]
    }
    set start [expr {$centre + $pin_pitch * ([llength $names] - 1) / 2.0}]
    place_pin_row $names $pin_layer_horizontal $x $start 0 -$pin_pitch
  }
}

# North edge over the centre channel: controls west of the clock, weight
# load east of it, the clock itself over the spine
set channel_middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list $channel_middle $die_height] -force_to_die_boundary

set north_west [concat \
  [ports_like scan_in*] [ports_like scan_out*] \
  scan_en test_mode rst_n seq_start seq_bank [ports_like seq_blocks*]]
set start [expr {$channel_middle - 1.0 - $pin_pitch * [llength $north_west]}]
place_pin_row $north_west $pin_layer_vertical $start $die_height $pin_pitch 0

set north_east [concat \
  wgt_load_valid wgt_load_first wgt_load_scale wgt_load_bank \
  [ports_like wgt_load_data*]]
set start [expr {$channel_middle + 1.0}]
place_pin_row $north_east $pin_layer_vertical $start $die_height $pin_pitch 0

# Drain in the west half of the south edge, so that the eastmost strip's
# drain stays clear of the top's keep-out
set south [concat [ports_like drain_data*] seq_drain]
set south_step [expr {($channel_middle - 2.0 - $core_left) / [llength $south]}]
place_pin_row $south $pin_layer_vertical [expr {$core_left + 1.0}] 0 $south_step 0

check_pins_placed

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
  -endcap_master $tap_master -halo_width_x 2 -halo_width_y 2

source $flow_dir/strip_pdn.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
