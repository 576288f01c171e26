# ============================================================================
# finish.tcl   Fill, final views, extraction and checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/5_route.odb
read_constraints

source $rc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers

set report_dir $build_dir/reports
set final_dir  $build_dir/final
file mkdir $report_dir $final_dir
source $flow_dir/stage_reports.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires over them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------------

source $root_dir/$::env(ROUTE_CLEANUP_HOOK)
source $root_dir/$::env(WIRING_CHECK_HOOK)
puts "final: $markers router markers, $wiring_faults wiring faults"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_def     $final_dir/$level.def
write_verilog $final_dir/$level.v

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

source $flow_dir/clock_layers.tcl
set off_layer [clock_segments_off_layers $trunk_layers $report_dir/6_final_clock_layers.rpt]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The extraction goes to the timer only through the SPEF, so the reports
# below time the same parasitics that are handed over
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef  $final_dir/$level.spef
stage_reports 6_final

set faults {}
if {$markers > 0}       { lappend faults "$markers router markers" }
if {$wiring_faults > 0} { lappend faults "$wiring_faults wiring faults" }
if {$off_layer > 0}     { lappend faults "$off_layer clock trunk segments off $trunk_layers" }
if {[llength $faults] > 0} {
  error "final: [join $faults {, }]"
}
