# ============================================================================
# flat_timing.tcl   Flat setup, hold and skew of the tile
# ============================================================================

proc setting {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$fallback eq ""} {
    puts "flat_timing: $name is not set"
    exit 2
  }
  return $fallback
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "flat_timing: cannot read $path"
    exit 2
  }
}

set corner          [setting CORNER]
set mode            [setting MODE]
set top_netlist     [setting TOP_NETLIST]
set strip_netlist   [setting STRIP_NETLIST]
set top_spef        [setting TOP_SPEF]
set strip_spef      [setting STRIP_SPEF]
set sdc_file        [setting SDC constraints/mxu_tile.sdc]
set strip_instances [setting STRIP_INSTANCES "u_strip0 u_strip1 u_strip2 u_strip3"]
set skew_clock      [setting SKEW_CLOCK clk]
set skew_limit      [setting SKEW_LIMIT_PS 100]
set clock_tree      [setting CLOCK_TREE_BUILT 1]
set report_dir      [setting REPORT_DIR build/owncheck/flat_timing]

# With a strip timing model in place of its netlist the same paths are timed
# as the top's sign-off times them, for comparison with the flat read
set strip_model     [setting STRIP_MODEL none]
set flat            [expr {$strip_model eq "none"}]

set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
  puts "flat_timing: corner $corner is none of SS, TT or FF"
  exit 2
}
file mkdir $report_dir
set stem $report_dir/[string tolower $corner]_$mode[expr {$flat ? "" : "_model"}]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The kit's clock gates put a 'when' on the enabled fall arc, and OpenSTA
# then passes no rising edge once ENA or SE is held at 1, which leaves the
# gated registers unclocked in shift. Their views are read without it.
proc clock_gate_view {lib} {
  global report_dir
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  set copy $report_dir/[file tail $lib]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_*.lib*]] {
    read_liberty [clock_gate_view $lib]
  }
}
# The SRAM views are typical only; the SDC derates them by 10%
foreach macro {fakeram7_128x64 fakeram7_64x21 fakeram_256x64 fakeram_32x46 fakeram7_64x256} {
  need_file $lib_dir/$macro.lib
  read_liberty $lib_dir/$macro.lib
}

need_file $top_netlist
if {$flat} {
  need_file $strip_netlist
  read_verilog $strip_netlist
} else {
  need_file $strip_model
  read_liberty $strip_model
}
read_verilog $top_netlist
link_design mxu_tile

foreach name $strip_instances {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != $flat} {
    puts "flat_timing: $name is not a linked strip [expr {$flat ? "netlist" : "model"}]"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A flat layout's SPEF may hold names with a slash and still declare the
# slash as its divider. Such a file is read from a copy whose divider is
# '|', so that the slash stays part of the name.
proc readable_spef {path} {
  global report_dir
  need_file $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  set header [string range $text 0 [string first "*D_NET" $text]]
  if {![regexp -line {^\*DIVIDER /} $header] ||
      ![regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
    return $path
  }
  set copy $report_dir/[file tail [file dirname [file dirname $path]]]_[file tail $path]
  regsub -line {^\*DIVIDER /} $text {*DIVIDER |} text
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

foreach {level spef} [list top $top_spef strips $strip_spef] {
  if {$spef eq "none"} {
    puts "flat_timing: note: no parasitics for the $level, whose wires count as pin loads only"
  }
}
if {$top_spef ne "none"} {
  read_spef [readable_spef $top_spef]
}
if {$flat && $strip_spef ne "none"} {
  set strip_copy [readable_spef $strip_spef]
  foreach name $strip_instances {
    read_spef -path $name $strip_copy
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE [dict get $roles $corner]
set ::clock_tree_built $clock_tree
need_file $sdc_file
source $sdc_file
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
set stream [open $stem.annotation.rpt]
set annotation [read $stream]
close $stream
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] && $unannotated > 0} {
  puts "flat_timing: note: $unannotated drivers have no parasitics, most of them unloaded outputs;\
    see $stem.annotation.rpt"
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $stem.hold.rpt

set results {}
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set results $check [list $wns $tns]
}

# ----------------------------------------------------------------------------
# Paths across the strip edges
# ----------------------------------------------------------------------------

# Paths that end at a strip model's input stop at its pin, and paths into
# a flat strip pass through its hierarchical pin
set edges {
  act_in_u_strip0   {u_strip0}                            {act_in_*}            input
  act_in_neighbour  {u_strip1 u_strip2 u_strip3}          {act_in_*}            input
  wgt_load          {u_strip0 u_strip1 u_strip2 u_strip3} {wgt_load_*}          input
  sequencer_reset   {u_strip0 u_strip1 u_strip2 u_strip3} {seq_* rst_n}         input
  scan_in           {u_strip0 u_strip1 u_strip2 u_strip3} {scan_in* scan_en}    input
  drain             {u_strip0 u_strip1 u_strip2 u_strip3} {drain_data*}         output
  scan_out          {u_strip0 u_strip1 u_strip2 u_strip3} {scan_out*}           output
}

set boundary [list [format "  %-18s %6s %10s %10s" edge pins setup_ps hold_ps]]
foreach {edge instances patterns direction} $edges {
  set pins {}
  foreach name $instances {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $name/$pattern] {
        if {[get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "flat_timing: no strip pin for edge $edge"
    exit 1
  }
  set selector [expr {!$flat && $direction eq "input" ? "-to" : "-through"}]
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 $selector $pins] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  }
  lappend boundary [format "  %-18s %6d %10s %10s" $edge [llength $pins] {*}$slacks]
}
set stream [open $stem.boundary.rpt w]
puts $stream [join $boundary \n]
close $stream
puts "strip edges, worst slack ([expr {$flat ? "flat" : "strip model"}]):"
puts [join $boundary \n]

# ----------------------------------------------------------------------------
# Clock skew across the levels
# ----------------------------------------------------------------------------

# A strip model has no registers, so skew is read from the flat design alone
set skew 0
set untimed 0
set mixed {}
if {$flat} {
  # Late arrival of the rising edge at every register and SRAM clock pin
  set clock_pins [all_registers -clock $skew_clock -clock_pins]
  foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend clock_pins {*}[get_pins -of_objects $sram -filter "name == clk"]
  }

  # all_registers follows the clock through the ring clock mux whatever its
  # select, so a pin counts only where the skew clock alone reaches it, and a
  # pin that two clocks reach cannot be measured
  set arrivals {}
  set other_clock 0
  foreach pin $clock_pins {
    set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {$skew_clock ni $names} {
      incr other_clock
      continue
    }
    if {[llength $names] > 1} {
      lappend mixed [get_full_name $pin]
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr untimed
      continue
    }
    set name  [get_full_name $pin]
    set level top
    foreach instance $strip_instances {
      if {[string match $instance/* $name]} {
        set level $instance
      }
    }
    dict lappend arrivals $level [list $arrival $name]
  }

  if {[dict size $arrivals] == 0} {
    puts "flat_timing: no clock arrival at any register of $skew_clock"
    exit 1
  }

  set stream [open $stem.skew.rpt w]
  set all {}
  foreach level [concat top $strip_instances] {
    if {![dict exists $arrivals $level]} {
      puts "flat_timing: no register of $skew_clock in $level"
      exit 1
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $level]]
    lappend all {*}$sorted
    set times [lmap entry $sorted { lindex $entry 0 }]
    set line [format "  %-9s %6d pins  min %7.1f  mean %7.1f  max %7.1f ps" $level [llength $times] \
      [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    puts $line
    puts $stream $line
  }
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] earliest earliest_pin
  lassign [lindex $all end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts $stream "\nEarliest pins"
  foreach entry [lrange $all 0 19] {
    puts $stream [format "  %7.1f ps  %s" {*}$entry]
  }
  puts $stream "\nLatest pins"
  foreach entry [lreverse [lrange $all end-19 end]] {
    puts $stream [format "  %7.1f ps  %s" {*}$entry]
  }
  close $stream
  if {$untimed > 0} {
    puts "flat_timing: $untimed clock pins of $skew_clock have no arrival"
  }
  if {[llength $mixed] > 0} {
    puts "flat_timing: [llength $mixed] clock pins see $skew_clock and another clock, such as [lindex $mixed 0]"
  }
  if {$other_clock > 0} {
    puts "flat_timing: note: $other_clock register clock pins see only another clock in $mode and are left out"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
puts [format "flat_timing: %s %s" $corner $mode]
foreach check {setup hold} {
  lassign [dict get $results $check] wns tns
  set verdict [expr {$wns < 0 ? "FAIL" : "pass"}]
  if {$wns < 0} {
    set failed 1
  }
  puts [format "  %-5s  WNS %8.1f ps  TNS %10.1f ps  %s" $check $wns $tns $verdict]
}
if {$flat} {
  set verdict [expr {$skew > $skew_limit ? "FAIL" : "pass"}]
  if {$skew > $skew_limit} {
    set failed 1
  }
  puts [format "  skew   %8.1f ps on %s over %d clock pins (at most %s)  %s" $skew $skew_clock \
    [llength $all] $skew_limit $verdict]
  puts "  earliest [format %.1f $earliest] ps at $earliest_pin"
  puts "  latest   [format %.1f $latest] ps at $latest_pin"
}
puts "  reports in $stem.*.rpt"

if {$failed || $untimed > 0 || [llength $mixed] > 0} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
