# ============================================================================
# scan_order.tcl   Scan chain order against the built clock tree
# ============================================================================

# Chains keep the flops that placement gave them. Within a chain, flops on
# one leaf clock net stay together, and the leaf groups run from the latest
# clock arrival at FF to the earliest, so that a hop's launch is rarely
# earlier than its capture and shift hold needs few delay cells. Groups
# whose arrivals fall in one bin of scan_order_bin ps are taken in placed
# order, which keeps the wires short.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set order_scene [[lindex [sta::scenes] 0] name]
foreach scene [sta::scenes] {
  if {[string match FF* [$scene name]]} {
    set order_scene [$scene name]
    break
  }
}

# ----------------------------------------------------------------------------
# Chains from placement
# ----------------------------------------------------------------------------

set chains [dict create]
set stream [open $build_dir/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 2} {
    error "scan_order: unreadable line in scan_chains.txt: $line"
  }
  lassign $line chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_order: no flop $name of chain $chain"
  }
  dict lappend chains $chain $inst
}
close $stream
if {[dict size $chains] != $scan_chain_count} {
  error "scan_order: [dict size $chains] chains in scan_chains.txt, $scan_chain_count expected"
}

# ----------------------------------------------------------------------------
# Order within each chain
# ----------------------------------------------------------------------------

set band_height [expr {round(5.4 * $dbu)}]
set die_top     [[$block getDieArea] yMax]

# Serpentine key of a point: bands from north to south, alternating
proc placed_key {x y} {
  global band_height die_top
  set band [expr {int(($die_top - $y) / $band_height)}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [list $band $x]
}

proc ordered_chain {members} {
  global order_scene scan_order_bin
  # Flops that clk reaches only in test mode (the ring node behind its
  # clock mux) have no arrival in this view and close the chain
  set groups [dict create]
  set untimed 0
  foreach inst $members {
    set pin [get_pins [$inst getName]/CLK]
    set time [clock_pin_arrival $pin $order_scene]
    if {$time eq ""} {
      set time -1e6
      incr untimed
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend groups [$net getName] [list $time $x $y $inst]
  }
  if {$untimed > 0} {
    puts "scan_order: $untimed flops without an arrival of clk go last"
  }

  set keyed {}
  dict for {net entries} $groups {
    set times [lmap entry $entries {lindex $entry 0}]
    set xs    [lmap entry $entries {lindex $entry 1}]
    set ys    [lmap entry $entries {lindex $entry 2}]
    set bin   [expr {int(floor([mean $times] / $scan_order_bin))}]
    lassign [placed_key [mean $xs] [mean $ys]] band x
    set flops [lmap entry $entries {
      lassign $entry time x y inst
      concat [placed_key $x $y] [list $inst]
    }]
    set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
    lappend keyed [list [expr {-$bin}] $band $x [lmap flop $flops {lindex $flop 2}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set order {}
  foreach group $keyed {
    lappend order {*}[lindex $group 3]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

# Nets that repair must keep are guarded, so the guard is lifted while a
# pin moves
proc connect_kept {iterm net} {
  set old [$iterm getNet]
  set guarded {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend guarded $touched
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched $guarded {
    $touched setDoNotTouch 1
  }
}

set left_nets {}
set chain_file [open $build_dir/4_cts_scan_chains.txt w]
dict for {chain members} $chains {
  # The first and last flops keep their places, so the port buffers and
  # the repair buffers around the chain's ends stay as they are
  set first [lindex $members 0]
  set last  [lindex $members end]
  set order [concat [list $first] [ordered_chain [lrange $members 1 end-1]] [list $last]]

  set previous [[$first findITerm QN] getNet]
  puts $chain_file "$chain [$first getName]"
  foreach inst [lrange $order 1 end] {
    lappend left_nets [[[$inst findITerm SI] getNet] getName]
    connect_kept [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain [$inst getName]"
  }
  puts [format "scan_order: chain %d  %4d flops in %s, from %s to %s" $chain \
    [llength $order] $order_scene [$first getName] [$last getName]]
}
close $chain_file

# A buffer that placement put on a former hop drives nothing now
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed 0
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [loads_of $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} break
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan_order: $removed buffers of former hops removed"

