# ============================================================================
# synth.tcl   Synthesis of one level to ASAP7 cells
# ============================================================================
#
# gatesyn tools/synth.tcl LEVEL [SDC] [OUTPUT_FOLDER]

set root [file normalize [file join [file dirname [info script]] ..]]

set level      [lindex $argv 0]
set sdc_file   [lindex $argv 1]
set output_dir [lindex $argv 2]
if {$level eq ""} {
  error "synth.tcl: name the level (mxu_strip or mxu_tile)"
}
if {$sdc_file eq ""} {
  set sdc_file $root/constraints/$level.sdc
}
if {$output_dir eq ""} {
  set output_dir $root/build/$level/synth
}
if {![file exists $sdc_file]} {
  error "synth.tcl: constraints $sdc_file not found"
}
file mkdir $output_dir

set_thread_count 8

# ----------------------------------------------------------------------------
# Level table
# ----------------------------------------------------------------------------

# Macros by level, and the partitions that the top takes as hardened blocks
set level_macros {
  mxu_strip {fakeram7_128x64 fakeram7_64x21}
  mxu_tile  {fakeram_256x64 fakeram_32x46 fakeram7_64x256}
}
set level_boxes {
  mxu_strip {}
  mxu_tile  {mxu_strip}
}

# Modules that keep their border, so that the layout finds all of their
# cells by instance name (the strip's PE placement regions)
set level_kept {
  mxu_strip {mxu_pe}
  mxu_tile  {}
}

if {![dict exists $level_macros $level]} {
  error "synth.tcl: unknown level $level"
}
set macros [dict get $level_macros $level]
set boxes  [dict get $level_boxes $level]
set kept   [dict get $level_kept $level]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so that it sets the units and gives the flops and buffers
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib*]
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}

# Every flop must have a scan twin of the same polarity (DFFHQN to SDFH),
# because the layout inserts scan by swapping cells after the floorplan
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQNx1_*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Sources as the level's design description lists them
set design_file $root/designs/$level.json
set channel [open $design_file]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^]]*)\]} $design -> file_list]} {
  error "synth.tcl: no file list in $design_file"
}
set sources [lmap name [regexp -all -inline {"[^"]+"} $file_list] {
  file join $root [string trim $name {"}]
}]
set read_options [list -top $level]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options $sources
if {[llength $kept] > 0} {
  set_keep_hierarchy $kept
}

# Kit cells written into the RTL (clock gates, reset synchronizer flops,
# the test clock mux) stay as they are
set_design_rules -same_polarity -keep_cells

# Registers pair by name with the RTL for the sign-off and equivalence checks
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize

write_netlist $output_dir/$level.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_cell_usage -flat > $output_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 20 > $output_dir/timing.rpt
report_wns > $output_dir/wns.rpt
report_tns > $output_dir/tns.rpt

# Counts without macros: all cells, flops, area and the SLVT share
set cell_count  0
set flop_count  0
set slvt_count  0
set cell_area   0.0
set macro_count 0
set macro_area  0.0
set flops [all_registers -cells -edge_triggered]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || $master in $boxes} {
    incr macro_count
    if {$master ni $boxes} {
      set macro_area [expr {$macro_area + [get_property $cell area]}]
    }
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match *_SL $master]} {
    incr slvt_count
  }
}
foreach flop $flops {
  if {![get_property $flop is_macro]} {
    incr flop_count
  }
}

set report [open $output_dir/counts.rpt w]
puts $report [format "%-16s %s" level $level]
puts $report [format "%-16s %d" cells $cell_count]
puts $report [format "%-16s %d" flops $flop_count]
puts $report [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-16s %d" macros $macro_count]
puts $report [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-16s %d" slvt_cells $slvt_count]
puts $report [format "%-16s %.1f" slvt_pct [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0}]]
puts $report [format "%-16s %.1f" wns_ps [worst_slack -max]]
puts $report [format "%-16s %.1f" tns_ps [total_negative_slack -max]]
close $report
