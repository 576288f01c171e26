# ============================================================================
# place.tcl   Global placement, scan stitching and legalization
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file

source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set placement_density [dict get {mxu_strip 0.60 mxu_tile 0.55} $level]

global_placement -timing_driven -density $placement_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $flow_dir/spares.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# A port that met a logic gate directly failed the sign-off port check, so
# every port gets a buffer of its own
buffer_ports

# Later repairs folded the act_valid buffer into its load, so a net that
# joins a port to its own buffer alone is kept as it is. Ports that got no
# buffer, such as test_mode under case analysis, stay free for repair.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net   [get_nets -of_objects $port]
  set cells [get_cells -of_objects [get_pins -of_objects $net]]
  if {[llength $cells] != 1} {
    continue
  }
  set master [get_property [get_lib_cells -of_objects $cells] name]
  if {[string match BUF* $master]} {
    set_dont_touch $net
  }
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew input_pins} \
  > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/3_place_hold.rpt
report_check_types -violators > $report_dir/3_place_limits.rpt
report_wns
report_tns
report_wns > $report_dir/3_place_wns.rpt
report_tns > $report_dir/3_place_tns.rpt
report_design_area
report_design_area > $report_dir/3_place_area.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_setup -verbose > $report_dir/3_place_setup_checks.rpt
check_setup -unconstrained_endpoints -verbose > $report_dir/3_place_unconstrained.rpt
if {[file size $report_dir/3_place_unconstrained.rpt] > 0} {
  error "place: unconstrained endpoints in $report_dir/3_place_unconstrained.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

# Placed netlist, tap cells left out
write_verilog -remove_cells [list $tap_master] $build_dir/3_place.v
