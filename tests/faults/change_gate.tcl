# ============================================================================
# change_gate.tcl   Copy of a netlist with one gate changed
# ============================================================================
#
# tclsh tests/faults/change_gate.tcl NETLIST COPY [FROM_CELL TO_CELL]

lassign $argv source copy from_cell to_cell
if {$from_cell eq ""} {
  set from_cell AND2x2_ASAP7_75t_L
  set to_cell   OR2x2_ASAP7_75t_L
}

set channel [open $source]
set text [read $channel]
close $channel

# The first instance of the cell in file order, so that the fault is the
# same on every run of the same netlist
if {![regexp -indices -line "^\\s*($from_cell)\\s+(\\S+)\\s*\\(" $text -> cell name]} {
  puts stderr "change_gate: no $from_cell in $source"
  exit 1
}
set instance [string range $text {*}$name]
set text [string replace $text {*}$cell $to_cell]

file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel

puts "change_gate: $instance changed from $from_cell to $to_cell in $copy"
