# ============================================================================
# mxu_tile_tight_clock.sdc   Deliberate fault: clk 700 ps short, hold 150 ps
# ============================================================================

# A bad input on purpose, never a design constraint. It reads the top's own
# constraints and then takes 700 ps of setup and 150 ps of hold from clk as
# uncertainty, as a clock far tighter than 800 MHz would, so that flat
# timing must fail.

source [file join [file dirname [info script]] .. .. constraints mxu_tile.sdc]

set_clock_uncertainty -setup 740 [get_clocks clk]
set_clock_uncertainty -hold  158 [get_clocks clk]
