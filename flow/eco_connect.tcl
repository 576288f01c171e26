# ============================================================================
# eco_connect.tcl   Spare connections of a metal-only ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set base_odb    $::env(BASE_ODB)
set base_chains $::env(BASE_CHAINS)
set eco_file    $::env(ECO_FILE)
set eco_dir     $build_dir/eco
file mkdir $eco_dir

read_db $base_odb

set block [ord::get_db_block]

# Netlist names keep their brackets escaped in the database
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Spares and the base's cells are kept from change by the flow, so each
# pin is moved with the instance's flag lifted for that moment
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$net isDoNotTouch]]
  $inst setDoNotTouch false
  $net setDoNotTouch false
  if {$old ne "NULL"} {
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch [lindex $flags 1]
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $flags 0]
  $net setDoNotTouch [lindex $flags 2]
}

proc find_or_new_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "eco: no net $name, and only eco_* nets are new"
  }
  return [odb::dbNet_create $::block $name]
}

# ----------------------------------------------------------------------------
# ECO file
# ----------------------------------------------------------------------------

set spares   [dict create]
set taps     [dict create]
set connects {}
set moves    {}
set clocks   [dict create]
set stream [open $eco_file]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    spare   { dict set spares [lindex $words 1] [lindex $words 2] }
    tap     { dict set taps [lindex $words 1] 1 }
    connect { lappend connects [lrange $words 1 3] }
    move    { lappend moves [lrange $words 1 4] }
    clock   { dict set clocks [lindex $words 1] [lindex $words 2] }
    default { error "eco: unread line in $eco_file: $line" }
  }
}
close $stream

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set lost [dict create]
set gained [dict create]

foreach item $connects {
  lassign $item name pin net_name
  if {![dict exists $spares $name]} {
    error "eco: $name is connected but not listed as a spare"
  }
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set lost [$old getName] 1
  }
  set net [find_or_new_net $net_name]
  reconnect $iterm $net
  dict set gained [$net getName] 1
}

foreach item $moves {
  lassign $item name pin from to
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [db_name $from]} {
    error "eco: $name/$pin is not on $from"
  }
  dict set lost [$old getName] 1
  set net [find_or_new_net $to]
  reconnect $iterm $net
  dict set gained [$net getName] 1
}

dict for {name net_name} $clocks {
  dict set taps $net_name 1
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "eco: $net_name is no clock net"
  }
  set iterm [[find_inst $name] findITerm CLK]
  if {[$iterm getNet] ne $net} {
    error "eco: $name/CLK is not connected to $net_name"
  }
}

# Every tapped net must be one that gains a pin, and the reverse for
# existing nets
dict for {net_name unused} $taps {
  if {![dict exists $gained [db_name $net_name]]} {
    error "eco: tapped net $net_name gains no pin"
  }
}
dict for {net_name unused} $gained {
  set plain [string map {\\ {}} $net_name]
  if {![string match eco_* $net_name] && ![dict exists $taps $plain] && ![dict exists $lost $net_name]} {
    error "eco: net $plain gains a pin without a tap row"
  }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Every changed net is routed again whole. The router rips up a net's old
# wiring anyway once the net gains a pin, and the taps were chosen among
# nets whose wiring stays below M5.
set stream [open $eco_dir/changed_nets.txt w]
puts $stream "# net change"
foreach net_name [lsort [dict keys [dict merge $lost $gained]]] {
  set net [$block findNet $net_name]
  if {[dict exists $lost $net_name]} {
    set change lost_pin
  } elseif {[$net getWire] eq "NULL"} {
    set change new
  } else {
    set change tap
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream "$net_name $change"
}
close $stream

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A spare flop takes the place of the hop whose scan input it took over,
# between the register that drives it and the one that now follows it
set order {}
set stream [open $base_chains]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {![regexp {^(\S+) (\S+)$} $line -> chain name]} {
    error "eco: unread line in $base_chains: $line"
  }
  lappend order [list $chain $name]
}
close $stream

foreach {name kind} $spares {
  if {$kind ne "flop"} continue
  set inst [find_inst $name]
  set scan_net [[$inst findITerm SI] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  set previous ""
  set next ""
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set previous [[$iterm getInst] getName]
    }
  }
  foreach iterm [$qn_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      set next [[$iterm getInst] getName]
    }
  }
  set index -1
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    if {[lindex $order $i 1] eq $previous && [lindex $order [expr {$i + 1}] 1] eq $next} {
      set index $i
    }
  }
  if {$index < 0} {
    error "eco: $name sits on no hop of the chains ($previous to $next)"
  }
  set order [linsert $order [expr {$index + 1}] [list [lindex $order $index 0] [$inst getName]]]
  puts "eco: $name stitched between $previous and $next in chain [lindex $order $index 0]"
}

set stream [open $eco_dir/scan_chains.txt w]
foreach entry $order {
  puts $stream "[lindex $entry 0] [lindex $entry 1]"
}
close $stream

write_db  $eco_dir/connected.odb
write_def $eco_dir/connected.def
