# ============================================================================
# narrow_reset_bound.tcl   Copy of the top SDC with a narrowed reset bound
# ============================================================================
#
# tclsh tests/faults/narrow_reset_bound.tcl SDC COPY

lassign $argv source copy

set channel [open $source]
set text [read $channel]
close $channel

# The bound on rst_n and ring_rst_n is cut back to the synchronizer pins.
# The ports keep a bound, but in shift the bypassed resets then reach
# registers and strip inputs that nothing times.
set bound {set_max_delay -ignore_clock_latency $clk_period -from $resets}
set narrow "$bound -to \[get_pins {u_*_reset_sync.u_stage*/RESETN u_*_reset_sync.u_stage*/SETN}\]"
set lines [split $text \n]
set found [lsearch -all -exact $lines $bound]
if {[llength $found] != 1} {
  puts stderr "narrow_reset_bound: [llength $found] reset bounds found in $source, one expected"
  exit 1
}
set text [join [lreplace $lines $found $found $narrow] \n]

file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel

puts "narrow_reset_bound: reset bound ends at the synchronizers in $copy"
