# ============================================================================
# eco_route.tcl   Route the ECO's nets with every other wire held
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set eco_dir $build_dir/eco

# A scratch session from the DEF: every unchanged net becomes special, its
# wires special boxes, so that the router keeps them as they are and routes
# only the changed nets around them
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
read_def $eco_dir/connected.def

set block [ord::get_db_block]

set changed [dict create]
set stream [open $eco_dir/changed_nets.txt]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name kind
  dict set changed $name $kind
}
close $stream

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# A held net keeps its wiring as special boxes of its own, exactly as
# drawn, which the router treats as fixed shapes of that net
proc hold_net {net} {
  global shape shapes
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      set direction [expr {$dx >= $dy ? 1 : 2}]
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] STRIPE $direction
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set held_boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  incr held_boxes [hold_net $net]
  incr held
}
puts "eco route: $held nets held as special, $held_boxes shapes, [dict size $changed] nets to route"

proc route_pass {layers drc_report} {
  lassign [split $layers -] bottom_layer top_layer
  set_routing_layers -signal $layers
  global_route -verbose
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
}

# Long nets first, on the layers that their length needs, with the other
# changed nets set aside; then the rest on the ECO's own layers, with the
# long nets held
set long_nets $::env(ECO_LONG_NETS)
foreach name $long_nets {
  if {![dict exists $changed $name]} {
    error "eco route: long net $name is not a changed net"
  }
}
if {[llength $long_nets] > 0} {
  set aside {}
  dict for {name kind} $changed {
    if {$name ni $long_nets} {
      [$block findNet $name] setSpecial
      lappend aside $name
    }
  }
  route_pass $::env(ECO_LONG_LAYERS) $eco_dir/route_drc_long.rpt
  write_def $eco_dir/routed_long.def
  foreach name $long_nets {
    hold_net [$block findNet $name]
  }
  foreach name $aside {
    [$block findNet $name] clearSpecial
  }
}
route_pass $::env(ECO_LAYERS) $eco_dir/route_drc.rpt
write_def $eco_dir/routed_scratch.def
