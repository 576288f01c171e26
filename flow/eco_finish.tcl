# ============================================================================
# eco_finish.tcl   Database, views and checks after the ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set eco_dir    $build_dir/eco
set report_dir $build_dir/reports
set final_dir  $build_dir/final
file mkdir $report_dir $final_dir

read_libraries
read_def $eco_dir/routed.def
read_constraints

source $rc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers
source $flow_dir/stage_reports.tcl

# ----------------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------------

# The router's own markers of the scratch session, and opens and shorts of
# the whole database
set markers 0
foreach report [glob $eco_dir/route_drc*.rpt] {
  set stream [open $report]
  incr markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
source $root_dir/$::env(WIRING_CHECK_HOOK)
puts "eco: $markers router markers, $wiring_faults wiring faults"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_def     $final_dir/$level.def
write_verilog $final_dir/$level.v
file copy -force $eco_dir/scan_chains.txt $build_dir/4_cts_scan_chains.txt

source $flow_dir/clock_layers.tcl
set off_layer [clock_segments_off_layers $trunk_layers $report_dir/6_final_clock_layers.rpt]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef  $final_dir/$level.spef
stage_reports 6_final

# ----------------------------------------------------------------------------
# Paths of the ECO
# ----------------------------------------------------------------------------

# The worst setup path through each new net, at each corner and mode that
# the layout session knows
file delete $report_dir/eco_paths.rpt
foreach net [lsort [lmap net [[ord::get_db_block] getNets] {
    expr {[string match eco_* [$net getName]] ? [$net getName] : [continue]}}]] {
  foreach scene [sta::scenes] {
    report_checks -scene [$scene name] -through [get_nets $net] -path_delay max \
      -fields {slew cap} -digits 1 >> $report_dir/eco_paths.rpt
    report_checks -scene [$scene name] -through [get_nets $net] -path_delay min \
      -digits 1 >> $report_dir/eco_paths.rpt
  }
}

set faults {}
if {$markers > 0}       { lappend faults "$markers router markers" }
if {$wiring_faults > 0} { lappend faults "$wiring_faults wiring faults" }
if {$off_layer > 0}     { lappend faults "$off_layer clock trunk segments off $trunk_layers" }
if {[llength $faults] > 0} {
  error "eco: [join $faults {, }]"
}
