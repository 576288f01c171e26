=======================================
Run r18: release 1.3 from a clean clone
=======================================

1 What was run
==============

Release 1.3 is commit ``0e0b27b``. Its release run was ``make release``
at that commit, from a fresh clone placed beside the folder that holds the
locked limits, with an empty build folder, on the kit as installed and six
threads a layout run. It synthesized and laid out both levels from the RTL
of commit ``161889a``, spare cells included, ran the sign-off command on
each level with ``--release``, where nothing may be open, then the
project's own checks and their faults, and ``make handoff``. The run took
84 minutes. ``make handoff-record`` then wrote ``r18_release_files.rst``
from the hand-off folder of this run, on the clean clone.

The release commit differs from run r17's (``a399476``) by the recorded
tile power, the pin comparison's dependency on the top's views, run records
and documents. No layout input changed, and each of the 35 hand-off files
equals run r17's by SHA-256, so every figure below is also run r17's.
Release 1.2 is commit ``f2fbab1`` (run r15).

2 Result
========

The sign-off lines and the project's checks are quoted from the run's log.

.. code-block:: text

   SIGNOFF PASS mxu_strip: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults                                  (--release, 1325 s)
   PASS  lock      2 of 2 items passed
   PASS  equiv     6 of 6 items passed
   PASS  mutants   27 of 30 over all modules, 20 of 20 in control logic
   PASS  record    17 of 17 items passed
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults                                          (--release, 2481 s)
   PASS  lock      2 of 2 items passed
   PASS  equiv     6 of 6 items passed
   PASS  mutants   29 of 30 over all modules, 20 of 20 in control logic
   PASS  record    18 of 18 items passed
   spare_check: mxu_strip PASS   (19 groups, 456 spares, 2.02%)
   spare_check: mxu_tile PASS    (17 groups, 324 spares, 2.68%)
   pin_compare: mxu_strip PASS, outline 53.46 x 143.64 um, 272 pins, 270 pin order rows
   pin_compare: mxu_tile PASS, outline 277.02 x 207.09 um, 510 pins, 508 pin order rows
   flat_timing: SS func  setup WNS 99.0 ps  hold WNS 9.6 ps  skew 36.1 ps
   flat_timing: FF func  setup WNS 393.1 ps hold WNS 2.5 ps  skew 25.0 ps
   check_vt_util: tile SLVT 3028 of 105143 logic cells, 2.9% (at most 35%)
   both  VDD  1.234 %  (at most 3.0)    both  VSS  1.015 %
   top power 44.82 mW = own 12.12 + 4 x 8.18 mW of mxu_strip
   checks: 20 passed, 0 failed

Every project check passed with its planted faults: spare check, pin
comparison, clock layers, flat timing in both modes at SS and FF, strip
edges, Vt share and floorplan, cells and hold buffers by class, IR
summary, scan shift through every chain of the final netlists, four-state
reset checks, the own checks' faults, the hand-off and its two
self-tests. The mutants that survive the default draws are the four of
run r17, listed with their reasons in the testbench notes.

3 Release 1.2 and release 1.3
=============================

Release 1.2's figures come from run r15, release 1.3's from this run. Slack
is the worst at SS for setup and over SS and FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, strip, top, flat
     - +95.6, +128.0, +95.6 ps
     - +99.0, +117.5, +99.0 ps
   * - Hold, strip, top, flat
     - +5.1, +9.1, +5.1 ps
     - +2.5, +9.3, +2.5 ps
   * - Flat clock skew at SS, FF
     - 52.8, 31.7 ps
     - 36.1, 25.0 ps
   * - Top sinks against the strips' mean at SS
     - -29.2 to +0.1 ps
     - -15.1 to +9.8 ps
   * - Hold buffers, strip, top, tile
     - 572, 1,333, 3,621
     - 279, 1,365, 2,481
   * - Placed cells, strip, top, tile
     - 22,234, 12,232, 101,168
     - 23,151, 12,539, 105,143
   * - Tile power at TT on the bench workload
     - 45.12 mW
     - 44.82 mW (-0.7%)
   * - Static IR drop, strip, top, both (VDD)
     - 0.26%, 0.97%, 1.20%
     - 0.32%, 0.92%, 1.23%
   * - SLVT share of the tile
     - 5.2%
     - 2.9%

The cells of each level by class are given below, from
``make cell-classes`` on the final layouts.

.. list-table::
   :header-rows: 1

   * - Class
     - Strip 1.2
     - Strip 1.3
     - Top 1.2
     - Top 1.3
   * - Logic from synthesis
     - 16,245
     - 16,313
     - 7,287, and 159 of the ECO
     - 7,255
   * - Port buffers
     - 267
     - 267
     - 437
     - 439
   * - Clock tree
     - 486
     - 458
     - 197
     - 210
   * - Placement, design and setup repair
     - 4,664
     - 5,226
     - 2,819
     - 2,838
   * - Hold buffers
     - 572
     - 279
     - 1,333
     - 1,365
   * - Spare cells
     - none
     - 456
     - none
     - 324
   * - Spare tie cells
     - none
     - 152
     - none
     - 108
   * - Placed cells
     - 22,234
     - 23,151
     - 12,232
     - 12,539

4 Spares
========

Every group holds its plan's mix, every spare input is on a tie net of its
group with at most eight loads, no spare output is loaded, no spare flop is
on the clock tree or a chain, and every spare and tie cell stands where the
spare step placed it, unsized, at both levels (``make spare-check``, with
its 15 planted faults caught). The strip's 19 groups sit at each PE's
control and accumulator registers, the weight and scale read side and the
drain; the top's ten full groups at the ring node's two sides, the
sequencer, the command queue, the result stream's control and data, the
drain collection, the row skew, the activation loader and the weight
distribution, and seven light groups cover the rest of its standard-cell
area, three of them along the north band.

The pictures ``r18_strip_spares.png`` and ``r18_tile_spares.png`` show each
level's final layout with its spare and tie cells marked and the other
standard cells left out, and ``r18_tile_final.png`` the routed top.

5 Not checked
=============

The DRC deck ran on the sign-off command's sample of windows (36 of 90 in
the strip, 118 of 588 at the top), and the kit has no LVS deck. The
SRAMs are black boxes in both. The sign-off command reported four checks
as not applicable: ``antenna``, because the kit has no antenna rules;
``rebuilt`` and ``faults``, because neither configuration lists such an
entry; ``frozen``, because a respin freezes nothing; and, in the strip
alone, ``levels``, because the strip holds no hardened block.
