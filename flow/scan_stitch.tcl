# ============================================================================
# scan_stitch.tcl   Stitch scan chains by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock root
# ----------------------------------------------------------------------------

# Follows a clock pin back through clock gates, buffers and inverters to a
# port or to the clock mux, so that each domain forms one run of a chain
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unknown
}

set band_height [expr {round(5.4 * $dbu)}]
set die_top     [[$block getDieArea] yMax]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {($die_top - $y) / $band_height}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  lappend flops [list [clock_root [$inst findITerm CLK]] $band $x $inst]
}

# North to south in bands of one grid pitch, alternating direction, so that
# neighbours in a chain are neighbours on the die
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -index 0 $flops]
set flop_count [llength $flops]

set chain_length [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}]
if {$chain_length > $scan_chain_limit} {
  error "scan_stitch: $flop_count flops need chains of $chain_length,\
    over the limit of $scan_chain_limit"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $chain_length}]
  set last  [expr {min($first + $chain_length, $flop_count) - 1}]
  set members [lmap entry [lrange $flops $first $last] {lindex $entry 3}]
  if {[dict exists $scan_chain_ends $chain]} {
    set pattern [string map {[ \\[ ] \\]} [dict get $scan_chain_ends $chain]]
    set names   [lmap inst $members {string map {\\ ""} [$inst getName]}]
    set index   [lsearch -all -glob $names $pattern]
    if {[llength $index] != 1} {
      error "scan_stitch: [llength $index] flops of chain $chain match its named end [dict get $scan_chain_ends $chain]"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  } elseif {[synchronizer_first_stage [lindex $members end]]} {
    set members [concat [lrange $members 0 end-2] \
      [lindex $members end] [lindex $members end-1]]
  }

  set previous [port_net scan_in\[$chain\]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $chain_file "$chain [$inst getName]"
  }

  # The RTL ties scan_out low until stitching: drop that driver
  set out_port [$block findBTerm scan_out\[$chain\]]
  if {$out_port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $tied
    }
  }

  puts [format "scan_stitch: chain %d  %4d flops  %s to %s" $chain \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $chain_file
