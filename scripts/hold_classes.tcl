# ============================================================================
# hold_classes.tcl   Hold buffers of a level by protected endpoint
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_classes: $name is not set"
    exit 2
  }
  return $::env($name)
}

set level      [setting LEVEL]
set def_file   [setting DEF]
set lef_files  [setting LEFS]
set table_file [setting TABLE]

foreach file [concat [list $def_file] $lef_files] {
  if {![file readable $file]} {
    puts "hold_classes: cannot read $file"
    exit 2
  }
}

# DEF names keep their escapes (g_row\[0\]), which are dropped
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc fail {message} {
  puts "hold_classes: $message  FAIL"
  exit 1
}

set_thread_count 1
read_lef [lindex $lef_files 0]
foreach lef [lrange $lef_files 1 end] {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "no instance in $def_file"
}

# ----------------------------------------------------------------------------
# Cells on the way
# ----------------------------------------------------------------------------

proc is_hold {inst} {
  return [regexp {^hold\d+$} [lindex [split [plain [$inst getName]] /] end]]
}

# Other buffers and inverters are followed too, because port buffers and
# inverters of the netlist often stand between a chain and its register
proc passes {inst} {
  if {[is_hold $inst]} {
    return 1
  }
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc signal_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    fail "[plain [$inst getName]] ([[$inst getMaster] getName]) has [llength $found] $direction pins"
  }
  return [lindex $found 0]
}

proc bus {name} {
  return [regsub {\[\d+\]$} $name ""]
}

# A flattened unit only leads the name (u_wgt_bank.load_data)
proc unit_of {inst} {
  global level
  set name [plain [$inst getName]]
  set slash [string last / $name]
  if {$slash >= 0} {
    return [string range $name 0 $slash-1]
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return "($level)"
}

# ----------------------------------------------------------------------------
# Chain source
# ----------------------------------------------------------------------------

# Input port bus of a chain, or empty
proc source_port {inst} {
  while {[passes $inst]} {
    set net [[signal_pin $inst input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [bus [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
  return ""
}

# ----------------------------------------------------------------------------
# Sink class
# ----------------------------------------------------------------------------

set group_order {sram scan port register gate output other}

proc is_register {master} {
  return [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# A gate that ends a chain is named after the units that it reaches within
# six stages, because the gate itself tells nothing of what it protects
proc logic_class {inst} {
  set front [list $inst]
  set seen  [dict create]
  set units [dict create]
  for {set stage 0} {$stage < 6 && [llength $front] > 0} {incr stage} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          dict set units ports 1
        }
        foreach load [[$iterm getNet] getITerms] {
          set target [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$target getName]]} {
            continue
          }
          dict set seen [$target getName] 1
          if {[[$target getMaster] isBlock]} {
            dict set units [[$target getMaster] getName] 1
          } elseif {[is_register [$target getMaster]]} {
            dict set units [unit_of $target] 1
          } else {
            lappend next $target
          }
        }
      }
    }
    set front $next
  }
  set units [lsort [dict keys $units]]
  if {[llength $units] == 0} {
    return "logic"
  }
  return "logic before [expr {[llength $units] > 2 ? "several units" : [join $units " and "]}]"
}

# Group and label of an end pin
proc sink_class {iterm source} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [$iterm getMTerm]
  set pin    [$pin getName]

  if {[[$inst getMaster] isBlock]} {
    set kind [expr {[string match fake* $master] ? "SRAM" : "block"}]
    return [list [expr {$kind eq "SRAM" ? "sram" : "other"}] "$kind $master [bus $pin]"]
  }
  if {[regexp {^ICG} $master]} {
    return [list gate "clock gate $pin"]
  }
  if {[is_register [$inst getMaster]]} {
    switch -- $pin {
      SI { return [list scan "scan input"] }
      D {
        if {$source ne ""} {
          return [list port "register from port $source"]
        }
        return [list register "register [unit_of $inst]"]
      }
    }
    if {$pin eq "SE"} {
      return [list other "scan enable"]
    }
    return [list other "register $pin"]
  }
  return [list other [logic_class $inst]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# End pins of a cell, memoized
set reached [dict create]
set visiting [dict create]

proc endpoints {inst source} {
  global reached visiting
  set name [plain [$inst getName]]
  if {[dict exists $reached $name]} {
    return [dict get $reached $name]
  }
  if {[dict exists $visiting $name]} {
    fail "$name lies on a loop of buffers"
  }
  dict set visiting $name 1

  set net [[signal_pin $inst output] getNet]
  if {$net eq "NULL"} {
    fail "$name drives no net, so its chain has no sink"
  }
  set found [dict create]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      dict set found "port [$bterm getName]" [list output "output port [bus [$bterm getName]]"]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[passes $load]} {
      set found [dict merge $found [endpoints $load $source]]
    } else {
      dict set found "[plain [$load getName]]/[[$iterm getMTerm] getName]" [sink_class $iterm $source]
    }
  }
  if {[dict size $found] == 0} {
    fail "$name drives [plain [$net getName]], which reaches no input and no port"
  }

  dict unset visiting $name
  dict set reached $name $found
  return $found
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# A buffer that serves endpoints of several classes is counted once, in the
# first of them by group order (SRAM, scan, port register, register, clock
# gate, output port, other) and then by name, and is listed as shared there
set buffers [dict create]
set shared  [dict create]
set pins    [dict create]
set holds   0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr holds
  set classes [dict create]
  dict for {pin class} [endpoints $inst [source_port $inst]] {
    dict set classes $class 1
    dict set pins $class $pin 1
  }
  set ranked [lsort [lmap class [dict keys $classes] {
    list [lsearch $group_order [lindex $class 0]] [lindex $class 1] $class
  }]]
  set first [lindex $ranked 0 2]
  dict incr buffers $first
  if {[llength $ranked] > 1} {
    dict incr shared $first
  }
}
if {$holds == 0} {
  fail "no hold buffer in $def_file"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines [list "hold_classes: $level, $def_file" \
  [format "  %-44s %7s %7s %9s" class buffers shared endpoints]]
set sum 0
set shared_sum 0
foreach group $group_order {
  foreach class [lsort -index 1 [dict keys $pins]] {
    if {[lindex $class 0] ne $group} {
      continue
    }
    set count [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
    set also  [expr {[dict exists $shared $class] ? [dict get $shared $class] : 0}]
    incr sum $count
    incr shared_sum $also
    lappend lines [format "  %-44s %7d %7d %9d" [lindex $class 1] $count $also \
      [dict size [dict get $pins $class]]]
  }
}
lappend lines [format "  %-44s %7d %7d" "hold buffers" $holds $shared_sum]
lappend lines "hold_classes: a shared buffer also serves endpoints of a later class"

set failed [expr {$sum != $holds}]
if {$failed} {
  lappend lines "hold_classes: the classes hold $sum buffers, not the $holds hold buffers  FAIL"
}
lappend lines "hold_classes: $level [expr {$failed ? "FAIL" : "PASS"}]"

set stream [open $table_file w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
exit $failed
