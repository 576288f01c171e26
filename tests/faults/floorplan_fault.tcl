# ============================================================================
# floorplan_fault.tcl   Copy of a placed DEF with one floorplan fault
# ============================================================================
#
# LEVEL=... BUILD_DIR=... DEF_IN=... DEF_OUT=... FAULT=name
#   openroad -no_splash -exit tests/faults/floorplan_fault.tcl

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set fault $::env(FAULT)

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "floorplan_fault: no instance of $pattern"
}

proc move_pin {name dx dy} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$rect
    }
  }
}

switch $fault {
  rotate_macro {
    set inst [first_inst fakeram7_128x64]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
  move_pin {
    move_pin act_out_data\[0\] 0 [expr {round(2.0 * $dbu)}]
  }
  keepout_cell {
    set inst [first_inst BUFx2_ASAP7_75t_*]
    $inst setLocation [expr {[$die xMax] - round(20.0 * $dbu)}] [expr {round(20.0 * $dbu)}]
  }
  pin_side {
    set bterm [$block findBTerm res_valid]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    move_pin res_valid [expr {[$die xMax] - round(20.0 * $dbu) - [$box xMin]}] 0
  }
  default {
    error "floorplan_fault: unknown fault $fault"
  }
}

write_def $::env(DEF_OUT)
puts "floorplan_fault: $fault written to $::env(DEF_OUT)"
