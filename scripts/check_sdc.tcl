# ============================================================================
# check_sdc.tcl   Reads a level's constraints in every mode
# ============================================================================

# CHECK_TOP=mxu_strip CHECK_NETLIST=FILE.v sta -no_init -exit scripts/check_sdc.tcl
# Optional: CHECK_SDC, CHECK_LIBS, CHECK_MODES, CHECK_ROLES, CHECK_WORK.

proc fail {message} {
  puts "check_sdc: FAIL $message"
  exit 1
}

foreach name {CHECK_TOP CHECK_NETLIST} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set top     $::env(CHECK_TOP)
set netlist $::env(CHECK_NETLIST)
set sdc     [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$top.sdc"}]
set modes   [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift layout"}]
set roles   [expr {[info exists ::env(CHECK_ROLES)] ? $::env(CHECK_ROLES) : "slow typical fast"}]

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------

# A session cannot drop an SDC, so each pair runs in a process of its own.
if {![info exists ::env(CHECK_MODE)]} {
  set failed 0
  foreach mode $modes {
    foreach role [expr {$mode eq "layout" ? "slow" : $roles}] {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_ROLE) $role
      set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
      puts $output
      if {$status || ![regexp {check_sdc: PASS} $output]} { incr failed }
    }
  }
  if {$failed} { fail "$failed of the mode and corner sessions failed" }
  puts "check_sdc: PASS $top in every mode"
  exit 0
}

set mode $::env(CHECK_MODE)
set role $::env(CHECK_ROLE)
set case "$top $mode $role"

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [dict get {slow SS typical TT fast FF} $role]
set libs [glob $kit/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib*]
lappend libs {*}[glob $kit/fakeram*.lib]
if {[info exists ::env(CHECK_LIBS)]} { lappend libs {*}$::env(CHECK_LIBS) }

# The kit's ICG views put a condition on the falling clock arc that also
# disables its default arc, so a gate held open by scan_en would pass no
# rising edge and leave its registers unclocked in shift. Read a copy
# without that condition.
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/check_sdc"}]
file mkdir $work
set sequential [lsearch -inline -glob $libs *_SEQ_*]
set channel [open $sequential]
set text [read $channel]
close $channel
set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
if {!$count} { fail "$case: no clock gate arc to mend in $sequential" }
set mended $work/[file tail $sequential]
set channel [open $mended w]
puts -nonewline $channel $text
close $channel
set libs [lreplace $libs [lsearch -exact $libs $sequential] [lsearch -exact $libs $sequential] $mended]

foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail "$case: $lib: $message" }
}
if {[catch {read_verilog $netlist; link_design $top} message]} { fail "$case: $message" }

# ----------------------------------------------------------------------------
# Constraints, with every query watched
# ----------------------------------------------------------------------------

# A pattern that matches nothing is only a warning in the timer. Record each
# such warning, and each query that comes back empty.
set empty {}
rename sta::sta_warn sta::real_sta_warn
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} { lappend ::empty $message }
  catch {sta::real_sta_warn $id $message}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command real_$command
  proc $command {args} [format {
    set found [eval [linsert $args 0 real_%1$s]]
    if {![llength $found]} { lappend ::empty "%1$s $args is empty" }
    return $found
  } $command]
}

if {$mode eq "layout"} {
  unset -nocomplain ::env(SIGNOFF_MODE) ::env(SIGNOFF_ROLE)
} else {
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_ROLE $role
}
if {[catch {source $sdc} message]} { fail "$case: $sdc: $message" }

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------

set problems {}
foreach query $empty { lappend problems "matches nothing: $query" }

# The timer lists an endpoint as unconstrained when no clocked path reaches
# it, even where a set_max_delay from each of its unclocked inputs times it.
# Such an endpoint passes only if every startpoint of its fan-in is a port
# with a bounded path to it.
proc bounded_from_ports {name} {
  set pin [real_get_pins -quiet $name]
  if {![llength $pin]} { return 0 }
  set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$end eq "" || ![$end is_path_delay]} { return 0 }

  set starts [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    if {![$start is_top_level_port]} { return 0 }
    set bounded 0
    foreach end [find_timing_paths -from $start -to $pin -path_delay max] {
      if {[$end is_path_delay]} { set bounded 1 }
    }
    if {!$bounded} { return 0 }
  }
  return 1
}

# A spare flop's clock pin is tied low until a metal fix connects it, so an
# unclocked register pin passes where a tie cell drives it
proc tied_clock {name} {
  set pin [real_get_pins -quiet $name]
  if {![llength $pin]} { return 0 }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [$driver instance] ref_name]]} { return 1 }
  }
  return 0
}

# Flags: no input delay, no output delay, several clocks, no clock,
# unconstrained endpoints, loops, generated clocks
set findings [sta::check_timing_cmd 1 1 0 1 1 1 1]
set bounded_ends {}
set tied_clocks  {}
foreach finding $findings {
  set message [lindex $finding 0]
  foreach name [lrange $finding 1 end] {
    # A port that a bound alone constrains (an asynchronous reset) passes
    if {[regexp {input.delay|output.delay} $message]} {
      set port [real_get_ports -quiet $name]
      if {[llength $port]} {
        set way [expr {[regexp {input} $message] ? "-from" : "-to"}]
        if {[llength [find_timing_paths $way $port -path_delay max]]} continue
      }
    }
    # So does an endpoint that only such ports reach (a reset through the
    # synchronizer bypass in test mode)
    if {[regexp {unconstrained endpoint} $message] && [bounded_from_ports $name]} {
      lappend bounded_ends $name
      continue
    }
    if {[regexp {unclocked} $message] && [tied_clock $name]} {
      lappend tied_clocks $name
      continue
    }
    lappend problems "[string trim $message]: $name"
  }
}
if {[llength $bounded_ends]} {
  puts "check_sdc: $case: [llength $bounded_ends] endpoints timed by a bound alone"
  foreach name [lsort $bounded_ends] { puts "  bounded: $name" }
}

if {[llength $tied_clocks]} {
  puts "check_sdc: $case: [llength $tied_clocks] register clock pins tied low"
}

if {[llength $problems]} {
  foreach problem [lsort -unique $problems] { puts "  $problem" }
  fail "$case: [llength [lsort -unique $problems]] problems"
}
puts "check_sdc: PASS $case"
