# ============================================================================
# mxu_tile.sdc    Timing constraints of the tile top level
# ============================================================================

# Times in ps, capacitance in fF.

proc setting_of {name fallback} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $fallback
}

# ----------------------------------------------------------------------------
# Mode and corner
# ----------------------------------------------------------------------------

# The layout view has no mode: scan enable stays free, so that the shift
# paths get hold repair too, and the slow corner's derates apply.
set mode            [setting_of SIGNOFF_MODE layout]
set role            [setting_of SIGNOFF_ROLE slow]
set without_drivers [setting_of SDC_WITHOUT_DRIVERS 0]
set without_derates [setting_of SDC_WITHOUT_DERATES 0]

if {$mode ni {func shift layout}} {
  error "mxu_tile.sdc: mode $mode is none of func, shift or layout"
}
if {$role ni {slow typical fast}} {
  error "mxu_tile.sdc: corner role $role is none of slow, typical or fast"
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period [expr {$mode eq "shift" ? 10000 : 1250}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode selects the clock of the ring logic at the AO22 ring clock mux
# (ring_clk when low, clk when high) and bypasses the reset synchronizers.
if {$mode eq "func"} {
  # Scan enable and test mode are held low in functional operation
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Scan enable and test mode are held high throughout scan shift
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # The layout view keeps the ring logic on ring_clk alone, because with both
  # clocks through the ring clock mux the ring port budgets on ring_clk meet
  # the one-period crossing bound and leave a required time below zero.
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# Timing models are written without derates, so that whoever reads a
# model derates it once, with the derates of the corner it is read at.
if {!$without_derates} {
  # Late, early data and early clock cell derates, for cells and for SRAMs
  set derates [dict create \
    slow    {1.11 0.95 0.91    1.16 0.90 0.86} \
    typical {1.05 0.95 0.95    1.10 0.90 0.90} \
    fast    {1.05 0.95 0.91    1.10 0.90 0.86}]
  lassign [dict get $derates $role] late early_data early_clock \
    sram_late sram_early_data sram_early_clock

  set_timing_derate -late         -cell_delay $late
  set_timing_derate -early -data  -cell_delay $early_data
  set_timing_derate -early -clock -cell_delay $early_clock
  set_timing_derate -late         -net_delay  1.05
  set_timing_derate -early        -net_delay  0.95

  # The SRAM views are typical-only, so their cells take 10% in place of 5%
  set sram_cells [get_lib_cells */fakeram*]
  set_timing_derate -late         -cell_delay $sram_late        $sram_cells
  set_timing_derate -early -data  -cell_delay $sram_early_data  $sram_cells
  set_timing_derate -early -clock -cell_delay $sram_early_clock $sram_cells
}

# ----------------------------------------------------------------------------
# Transition limits and port environment
# ----------------------------------------------------------------------------

set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]

set_load 10 [all_outputs]

# Timing views are written without the driving cell, which the view would
# otherwise fold into every arc from the clock port.
if {!$without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ============================================================================
# Interfaces on clk
# ============================================================================

# ----------------------------------------------------------------------------
# Activation load, west
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 500 [get_ports {act_valid act_data*}]
set_input_delay  {*}$core -min 0   [get_ports {act_valid act_data*}]
set_output_delay {*}$core -max 500 [get_ports act_ready]
set_output_delay {*}$core -min 0   [get_ports act_ready]

# ----------------------------------------------------------------------------
# Command stream, west
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 625 [get_ports {cmd_valid cmd_data*}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max 625 [get_ports cmd_ready]
set_output_delay {*}$core -min 0   [get_ports cmd_ready]

# ----------------------------------------------------------------------------
# Weight load, north
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 560 [get_ports {wgt_valid wgt_data*}]
set_input_delay  {*}$core -min 0   [get_ports {wgt_valid wgt_data*}]
set_output_delay {*}$core -max 560 [get_ports wgt_ready]
set_output_delay {*}$core -min 0   [get_ports wgt_ready]

# ----------------------------------------------------------------------------
# Result stream, south
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 560 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 560 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0   [get_ports {res_valid res_data*}]

# ----------------------------------------------------------------------------
# Scan, west
# ----------------------------------------------------------------------------

set scan_budget [expr {0.2 * $clk_period}]

set_input_delay  {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core -min 0            [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0            [get_ports scan_out*]

if {$mode eq "layout"} {
  set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core -min 0            [get_ports scan_en]
}

# ============================================================================
# Interfaces on ring_clk
# ============================================================================

# In shift the ring logic runs on clk through the ring clock mux, so the
# ring ports are timed against clk there.
if {$mode eq "shift"} {
  set ring $core
} else {
  set ring [at_mean_arrival ring_clk]
}

set_input_delay  {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# ============================================================================
# Resets
# ============================================================================

# rst_n and ring_rst_n assert asynchronously and reach, in functional
# operation, only the RESETN and SETN pins of their reset synchronizers. In
# test mode they bypass the synchronizers and are held static during shift.
set resets [get_ports {rst_n ring_rst_n}]

# The reset inputs are asynchronous, so they are bounded by one clk period
# from the pin instead of timed against a clock.
set_max_delay -ignore_clock_latency $clk_period -from $resets
# The reset inputs are asynchronous, so they carry no hold or removal check.
set_false_path -hold -from $resets

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# The core and ring request and acknowledge toggles pass through two-flop
# synchronizers, and the data they qualify is held stable while a toggle is
# in flight. Each crossing is bounded by one clk period instead of timed.
if {$mode ne "shift"} {
  # Crossing from the core to the ring, bounded by one clk period
  set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks ring_clk]
  # Crossing from the ring to the core, bounded by one clk period
  set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks clk]
  # Crossings carry no hold check, because the synchronizers absorb it
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # Crossings carry no hold check, because the synchronizers absorb it
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
