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
set held 0
set held_boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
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
    incr held_boxes
  }
  odb::dbWire_destroy $wire
}
puts "eco route: $held nets held as special, $held_boxes shapes, [dict size $changed] nets to route"

set eco_layers $::env(ECO_LAYERS)
lassign [split $eco_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_layers
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

write_def $eco_dir/routed_scratch.def
