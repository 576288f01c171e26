# ============================================================================
# cell_classes.tcl   Routed cell count of a level by class
# ============================================================================

proc setting {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$fallback eq ""} {
    puts "cell_classes: $name is not set"
    exit 2
  }
  return $fallback
}

set level       [setting LEVEL]
set def_file    [setting DEF]
set lef_files   [setting LEFS]
set netlist     [setting NETLIST]
set placed_def  [setting PLACED_DEF]
set table_file  [setting TABLE]
set other_limit [setting OTHER_LIMIT 0]

foreach file [concat [list $def_file $netlist $placed_def] $lef_files] {
  if {![file readable $file]} {
    puts "cell_classes: cannot read $file"
    exit 2
  }
}

# Escapes are dropped on both sides, so that the netlist's \g_row[0].u_pe_east
# meets the DEF's g_row\[0\].u_pe_east
proc plain {name} {
  return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Instance names of the synthesized netlist
# ----------------------------------------------------------------------------

set modules [dict create]
set module  ""
set stream  [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} continue
  if {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" &&
      [regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name] &&
      $cell ni {input output inout wire reg assign}} {
    dict lappend modules $module [list $cell [plain $name]]
  }
}
close $stream

set synthesized [dict create]
proc flatten {module prefix} {
  global modules synthesized
  foreach entry [dict get $modules $module] {
    lassign $entry cell name
    if {[dict exists $modules $cell]} {
      flatten $cell $prefix$name/
    } else {
      dict set synthesized $prefix$name 1
    }
  }
}
if {![dict exists $modules $level]} {
  puts "cell_classes: no module $level in $netlist"
  exit 1
}
flatten $level ""

# ----------------------------------------------------------------------------
# Instance names after placement
# ----------------------------------------------------------------------------

set placed [dict create]
set inside 0
set stream [open $placed_def]
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
    dict set placed [plain $name] 1
  }
}
close $stream
if {[dict size $placed] == 0} {
  puts "cell_classes: no component in $placed_def"
  exit 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set_thread_count 1
read_lef [lindex $lef_files 0]
foreach lef [lrange $lef_files 1 end] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

proc cell_class {inst} {
  global synthesized placed
  set name   [plain [$inst getName]]
  set leaf   [lindex [split $name /] end]
  set master [$inst getMaster]

  # SRAMs and strips keep their netlist names, so only the master sets them
  # apart from logic
  if {[$master isBlock]} {
    return blocks
  }
  if {[dict exists $synthesized $name]} {
    return synthesis
  }
  # Spares and their tie cells carry the prefix of the spare step
  if {[regexp {^spare_} $leaf]} {
    return [expr {[string match TIE* [$master getName]] ? "spare_ties" : "spares"}]
  }
  switch -regexp -- $leaf {
    {^FILLER_}                                    { return fill }
    {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_}            { return taps }
    {^(input|output)\d+$}                         { return ports }
    {^clk_(root|spine|branch_\w+|strip\d+)$}      { return clock }
    {^(clk_trim|clk_delay)\d*$}                   { return clock }
    {^clkbuf_}                                    { return clock }
    {^hold\d+$}                                   { return hold }
    {^remap\d+$}                                  { return setup }
    {^(load_slew|max_length)\d+$}                 { return design }
  }

  # Timing-driven global placement and setup repair both name their buffers
  # rebuffer<n>, so the placed DEF tells which step added one
  if {[regexp {^rebuffer\d+$} $leaf]} {
    return [expr {[dict exists $placed $name] ? "placement" : "setup"}]
  }

  # A tie cell that design repair splits off is named after its load, so
  # only the master tells it from logic
  if {[string match TIE* [$master getName]]} {
    return design
  }

  return other
}

# Placed cells as the stage reports count them
proc counted {master} {
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
    return 0
  }
  return [expr {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

set rows {
  synthesis  "logic from synthesis"
  ports      "port buffers"
  clock      "clock tree"
  placement  "placement buffers"
  design     "design repair"
  setup      "setup repair"
  hold       "hold buffers"
  spares     "spare cells"
  spare_ties "spare tie cells"
  other      "other"
}
set apart {
  taps   "taps and end caps"
  fill   "fill"
  blocks "SRAMs and blocks"
}
set counts [dict create]
foreach class [concat [dict keys $rows] [dict keys $apart]] {
  dict set counts $class 0
}

set total  0
set strays {}
set instances [$block getInsts]
foreach inst $instances {
  set class [cell_class $inst]
  dict incr counts $class
  if {$class eq "other"} {
    lappend strays "[$inst getName] ([[$inst getMaster] getName])"
  }
  if {[counted [$inst getMaster]]} {
    incr total
  }
}
if {[llength $instances] == 0 || [dict size $synthesized] == 0} {
  puts "cell_classes: no instance in $def_file or $netlist"
  exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set sum 0
set lines [list "cell_classes: $level, $def_file" \
  [format "  %-22s %7s %7s" class cells share]]
dict for {class label} $rows {
  set cells [dict get $counts $class]
  incr sum $cells
  lappend lines [format "  %-22s %7d %6.1f%%" $label $cells [expr {100.0 * $cells / max($total, 1)}]]
}
lappend lines [format "  %-22s %7d" "placed cells" $total]
dict for {class label} $apart {
  lappend lines [format "  %-22s %7d  not counted" $label [dict get $counts $class]]
}
lappend lines "cell_classes: placed cells are every instance but fill, taps, end caps, SRAMs and blocks, as the stage reports count them"
foreach stray [lrange $strays 0 9] {
  lappend lines "other  $stray"
}

set failed 0
if {$sum != $total} {
  lappend lines "cell_classes: the classes hold $sum cells, not the $total placed cells  FAIL"
  set failed 1
}
if {[llength $strays] > $other_limit} {
  lappend lines "cell_classes: [llength $strays] cells match no rule, at most $other_limit allowed  FAIL"
  set failed 1
}
lappend lines "cell_classes: $level [expr {$failed ? "FAIL" : "PASS"}]"

set stream [open $table_file w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
exit $failed
