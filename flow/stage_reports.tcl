# ============================================================================
# stage_reports.tcl   Timing, clock and cell reports of a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrival at a clock pin, midway between the early and the late edge, as
# the port budgets count it
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register and SRAM clock pins of clk, clock gates and blocks left out
proc clock_sink_pins {} {
  global blocks
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || $cell in $blocks} continue
    lappend pins $pin
  }
  foreach pin [get_pins -hierarchical -quiet */clk] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# {driver {input {arrival ...}}}: arrivals grouped by the cell that drives
# the pin, with that cell's clock input
proc leaf_driver_arrivals {scene} {
  set arrivals [dict create]
  foreach pin [clock_sink_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
      -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set time [clock_pin_arrival $pin $scene]
    if {$time eq ""} continue
    set cell [$driver instance]
    set name [get_full_name $cell]
    if {![dict exists $arrivals $name]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      foreach candidate $input {
        if {[get_property $candidate lib_pin_name] in {A CLK}} {
          set input $candidate
        }
      }
      dict set arrivals $name [list $input {}]
    }
    lassign [dict get $arrivals $name] input times
    dict set arrivals $name [list $input [concat $times $time]]
  }
  return $arrivals
}

# {min max} clock tree delay inside a hardened block at an input slew, as
# its timing view gives it for the rising edge
proc block_tree_delay {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path" $text]
    if {$start < 0} {
      error "block_tree_delay: no ${kind}_clock_tree_path in $lib_file"
    }
    regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] \
      $text -> index
    lappend delays [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $delays
}

proc interpolate {points values at} {
  set last [expr {[llength $points] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$at <= [lindex $points [expr {$i + 1}]]} break
  }
  set i [expr {min($i, $last - 1)}]
  lassign [lrange $points $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Mean arrival at the registers of every hardened block: the arrival at its
# clock pin plus the middle of its view's clock tree delays
proc block_clock_arrivals {scene} {
  global blocks block_dir
  set times {}
  foreach block_name $blocks {
    set corner_name [lindex [split $scene _] 0]
    set lib_file $block_dir/final/$block_name.[string tolower $corner_name].lib
    foreach cell [get_cells -quiet -filter "ref_name == $block_name" *] {
      set pin [get_pins [get_full_name $cell]/clk]
      set time [clock_pin_arrival $pin $scene]
      if {$time eq ""} continue
      set slew [get_property $pin slew_max]
      lassign [block_tree_delay $lib_file $slew] early late
      lappend times [expr {$time + ($early + $late) / 2.0}]
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc worst_reported_slack {file} {
  set worst ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+slack \(} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $channel
  return $worst
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc stage_reports {stage} {
  global report_dir
  set summary {}

  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scene $name -path_delay max -group_path_count 10 \
      -fields {fanout cap slew input_pins} > $report_dir/${stage}_setup_$name.rpt
    report_checks -scene $name -path_delay min -group_path_count 10 \
      -fields {slew input_pins} > $report_dir/${stage}_hold_$name.rpt
    lappend summary [format "%s worst setup slack %s ps, hold slack %s ps" $name \
      [worst_reported_slack $report_dir/${stage}_setup_$name.rpt] \
      [worst_reported_slack $report_dir/${stage}_hold_$name.rpt]]

    set times {}
    set sram_times {}
    foreach pin [clock_sink_pins] {
      set time [clock_pin_arrival $pin $name]
      if {$time eq ""} continue
      if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend sram_times $time
      } else {
        lappend times $time
      }
    }
    if {[llength $times] > 0} {
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend summary [format "%s clock registers %d arrival %.1f to %.1f mean %.1f skew %.1f ps" \
        $name [llength $times] $low $high [mean $times] [expr {$high - $low}]]
    }
    if {[llength $sram_times] > 0} {
      lappend summary [format "%s clock SRAM pins %d arrival %.1f to %.1f ps" $name \
        [llength $sram_times] [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    set block_times [block_clock_arrivals $name]
    if {[llength $block_times] > 0} {
      set block_mean [mean $block_times]
      set own [concat $times $sram_times]
      set early [expr {[tcl::mathfunc::min {*}$own] - $block_mean}]
      set late  [expr {[tcl::mathfunc::max {*}$own] - $block_mean}]
      lappend summary [format "%s clock blocks %d arrival %.1f to %.1f mean %.1f, own sinks %+.1f to %+.1f ps from it" \
        $name [llength $block_times] [tcl::mathfunc::min {*}$block_times] \
        [tcl::mathfunc::max {*}$block_times] $block_mean $early $late]
    }
  }

  with_output_to_variable setup_tns {report_tns -max}
  with_output_to_variable hold_tns  {report_tns -min}
  lappend summary "all corners: [string trim $setup_tns], hold [string trim $hold_tns]"

  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${stage}_limits.rpt
  set channel [open $report_dir/${stage}_limits.rpt]
  set slew_faults [regexp -all {VIOLATED} [read $channel]]
  close $channel
  lappend summary "limits violated: $slew_faults"

  # Cell and Vt counts, fill and taps left out
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  lappend summary [format "cells %d slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

  set file [open $report_dir/${stage}_summary.rpt w]
  foreach line $summary {
    puts $line
    puts $file $line
  }
  close $file
  report_design_area
}
