# ============================================================================
# equiv.tcl   Netlist against RTL equivalence job for eqcheck
# ============================================================================
#
# tclsh tools/equiv.tcl LEVEL NETLIST WORK_FOLDER

package require json

lassign $argv level netlist work_dir
if {$work_dir eq ""} {
  puts stderr "equiv.tcl: usage: tclsh tools/equiv.tcl LEVEL NETLIST WORK_FOLDER"
  exit 5
}
set root [file normalize [file join [file dirname [info script]] ..]]
if {![file exists $netlist]} {
  puts stderr "equiv.tcl: netlist $netlist not found"
  exit 5
}
set netlist [file normalize $netlist]

# ----------------------------------------------------------------------------
# Level table
# ----------------------------------------------------------------------------

# Macros are compared at their pins, from their Liberty. The top takes each
# strip as a black box. Functional mode holds scan_en low, and the scan
# outputs leave the comparison, because the RTL ties them low.
set level_macros {
  mxu_strip {fakeram7_128x64 fakeram7_64x21}
  mxu_tile  {fakeram_256x64 fakeram_32x46 fakeram7_64x256}
}
set level_boxes {
  mxu_strip {}
  mxu_tile  {mxu_strip}
}
set scan_outputs    {scan_out}
set held_inputs     {scan_en 0}
set physical_cells  {TAPCELL_ASAP7_75t_L}
set wall_seconds    600
set thread_count    4
if {[info exists ::env(EQUIV_THREADS)]} {
  set thread_count $::env(EQUIV_THREADS)
}

if {![dict exists $level_macros $level]} {
  puts stderr "equiv.tcl: unknown level $level"
  exit 5
}

set channel [open $root/designs/$level.json]
set design [json::json2dict [read $channel]]
close $channel
set top     [dict get $design top]
set sources [lmap name [dict get $design files] {file join $root $name}]
set clocks  [lmap clock [dict get $design clocks] {dict get $clock port}]

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

# The checker refuses paths through symbolic links (build is one) and
# inputs in its own working folder, so it runs in the resolved folder with
# its inputs one level below
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
file delete -force $work_dir/in $work_dir/out
file mkdir $work_dir/in $work_dir/out
cd $work_dir

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib*]]
}
foreach macro [dict get $level_macros $level] {
  lappend libs $lib_dir/$macro.lib
}
set libs [lmap lib $libs {exec realpath $lib}]

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

set ref_command [list gatesyn ref --top $top -o in/ref.v --findings out/ref_findings.txt]
foreach lib $libs {
  lappend ref_command --lib $lib
}
foreach box [dict get $level_boxes $level] {
  lappend ref_command --blackbox $box
}
foreach port $scan_outputs {
  lappend ref_command --remove-port $port
}
lappend ref_command {*}$sources
if {[catch {exec {*}$ref_command > out/ref.log 2>@1} message]} {
  puts stderr "equiv.tcl: reference not written, see $work_dir/out/ref.log"
  exit 4
}

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

# Scan outputs become plain wires, and physical cells go
set channel [open $netlist]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]
foreach port $scan_outputs {
  set header [regsub -all [string map [list PORT $port] {([(,]\s*)PORT\s*,}] $header {\1}]
  set header [regsub -all [string map [list PORT $port] {,\s*PORT\s*\)}] $header ")"]
  set body [regsub -line [string map [list PORT $port] {^(\s*)output(\s+\[[^]]*\])?(\s+PORT\s*;)}] \
    $body {\1wire\2\3}]
}
foreach cell $physical_cells {
  set body [regsub -all -line "^\\s*$cell\\s+\\S+\\s*\\(\\s*\\)\\s*;\\s*$" $body ""]
}
set channel [open in/net.v w]
puts -nonewline $channel "$header$body"
close $channel

foreach port $scan_outputs {
  if {[regexp [string map [list PORT $port] {output(\s+\[[^]]*\])?\s+PORT\s*;}] "$header$body"]} {
    puts stderr "equiv.tcl: $port is still an output of the netlist copy"
    exit 3
  }
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

proc yaml_list {items} {
  return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

set constants {}
dict for {name value} $held_inputs {
  lappend constants "$name: $value"
}

set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - [yaml_list {in/ref.v in/ref.v.boxes}]"
puts $job "  - [yaml_list {in/net.v in/ref.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
puts $job "constants: {[join $constants {, }]}"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "threads: $thread_count"
puts $job "budget_wall_s: $wall_seconds"
puts $job "report_json: out/report.json"
puts $job "log_file: out/eqcheck.log"
close $job

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

set start [clock seconds]
set status 0
if {[catch {exec eqcheck --config job.yaml > out/run.log 2>@1} message options]} {
  set status 5
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set status [lindex $code 2]
  }
}
set seconds [expr {[clock seconds] - $start}]

set verdict [dict get {0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused" \
  4 "job refused" 5 "checker could not run"} $status]
puts [format "equiv: %s %s: %s (exit %d, %d s), see %s" \
  $level [file tail $netlist] $verdict $status $seconds $work_dir/out]
exit $status
