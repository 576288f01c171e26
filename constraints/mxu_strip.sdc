# ============================================================================
# mxu_strip.sdc   Timing constraints of the strip partition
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

# The layout view has no mode: the test controls stay free, so that the
# shift paths get hold repair too, and the slow corner's derates apply.
set mode            [setting_of SIGNOFF_MODE layout]
set role            [setting_of SIGNOFF_ROLE slow]
set without_drivers [setting_of SDC_WITHOUT_DRIVERS 0]
set without_derates [setting_of SDC_WITHOUT_DERATES 0]

if {$mode ni {func shift layout}} {
  error "mxu_strip.sdc: mode $mode is none of func, shift or layout"
}
if {$role ni {slow typical fast}} {
  error "mxu_strip.sdc: corner role $role is none of slow, typical or fast"
}

# ============================================================================
# Clock clk
# ============================================================================

set clk_period [expr {$mode eq "shift" ? 10000 : 1250}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Scan enable and test mode are held low in functional operation
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Scan enable and test mode are held high throughout scan shift
  set_case_analysis 1 [get_ports {scan_en test_mode}]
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
set outside [at_mean_arrival clk]

# ============================================================================
# Interfaces on clk
# ============================================================================

# ----------------------------------------------------------------------------
# Activations from the west neighbour and to the east neighbour
# ----------------------------------------------------------------------------

# Hold across a strip edge is settled once, in the receiving strip. The
# sending strip holds its outputs at least 45 ps past its reference
# register's clock at FF (the minimum output delay of -37 ps plus the 8 ps
# hold uncertainty), where its own path gives about 59 ps. The receiver
# takes 5 ps less, for the spread of the strips' clock arrivals (about
# 1 ps in flat timing) and the lighter load of a real neighbour.
set_input_delay  {*}$outside -max 650 [get_ports act_in_*]
set_input_delay  {*}$outside -min 40  [get_ports act_in_*]
set_output_delay {*}$outside -max 650 [get_ports act_out_*]
set_output_delay {*}$outside -min -37 [get_ports act_out_*]

# ----------------------------------------------------------------------------
# Weight load from the north band
# ----------------------------------------------------------------------------

# The top's weight and sequencer registers sit on its own tree, which
# arrives up to 15 ps before the strips' mean at FF. Their outputs reach a
# strip's pins at least 31 ps after its reference register's clock in
# flat timing at FF, so the strip counts on 25 ps and the top's sign-off,
# which reads the strip's own hold needs from its model, keeps the rest.
set_input_delay {*}$outside -max 500 [get_ports wgt_load_*]
set_input_delay {*}$outside -min 25  [get_ports wgt_load_*]

# ----------------------------------------------------------------------------
# Sequencer controls and reset from the west band
# ----------------------------------------------------------------------------

set control_inputs [get_ports {seq_start seq_bank seq_blocks* seq_drain rst_n}]

set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min 25  $control_inputs

# ----------------------------------------------------------------------------
# Drain to the south band
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max 500 [get_ports drain_data*]
set_output_delay {*}$outside -min 0   [get_ports drain_data*]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_budget [expr {0.4 * $clk_period}]

set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

if {$mode eq "layout"} {
  set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0            [get_ports {scan_en test_mode}]
}
