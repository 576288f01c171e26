# ============================================================================
# hold_recovery.tcl   Hold cells that the routed wires do not need
# ============================================================================

# The repairs after the tree and on global routes read some paths 20 to
# 30 ps shorter than the extracted wires do (port paths against their
# reference register, drain and SRAM inputs), so they add delay cells that
# the routed design does not need. Each hold cell whose worst hold path,
# less the cell's own delay, keeps its margin in every scene is taken out,
# and its loads go back to its input net. A removal only speeds paths up,
# so setup can only gain. Sets recovered_nets to the names of the nets
# to route again; in a chain of removed cells only the first input is left.

set recovery_margin 10.0

# A path from an input port counts its budget from a reference register that
# flat timing across the levels picks differently: the top's activation
# inputs read 7 ps worse there than at the top alone. Such paths keep a
# larger margin.
set port_recovery_margin 20.0

# {slack margin} of the worst hold path through a pin, or {} where the
# scene does not time it
proc worst_hold_through {pin scene} {
  global recovery_margin port_recovery_margin
  set paths [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    return {}
  }
  set margin $recovery_margin
  if {[[get_property $path startpoint] is_top_level_port]} {
    set margin $port_recovery_margin
  }
  return [list $slack $margin]
}

proc pin_min_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set times [regexp -all -inline {r (-?[0-9.]+):\S+ f (-?[0-9.]+):} $text]
  if {[llength $times] < 3} {
    return ""
  }
  return [tcl::mathfunc::min [lindex $times 1] [lindex $times 2]]
}

set block [ord::get_db_block]
set recovered_nets {}
set kept 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  set input  [[$inst findITerm A] getNet]
  set output [output_of $inst]
  if {$input eq "NULL" || $output eq "NULL" || [$input isSpecial] || [llength [$output getBTerms]] > 0} {
    incr kept
    continue
  }

  set fits 1
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set worst [worst_hold_through [get_pins $name/Y] $scene_name]
    if {$worst eq ""} continue
    lassign $worst slack margin
    set in_time  [pin_min_arrival [get_pins $name/A] $scene_name]
    set out_time [pin_min_arrival [get_pins $name/Y] $scene_name]
    if {$in_time eq "" || $out_time eq ""} {
      set fits 0
      break
    }
    if {$slack - ($out_time - $in_time) < $margin} {
      set fits 0
      break
    }
  }
  if {!$fits} {
    incr kept
    continue
  }

  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  lappend recovered_nets [$input getName]
  incr removed
}
set recovered_nets [lsort -unique $recovered_nets]
puts "hold recovery: $removed hold cells taken out, $kept kept, [llength $recovered_nets] nets to route again"
