======================================
Run r01: first synthesis and placement
======================================

1 What was run
==============

Commit ``db81596``: synthesis of both levels at SS with LVT and SLVT, the
floorplans of the floorplan document, scan flop swap, global placement, scan
stitching by location, repair of design rules and legalization, with placed
timing at SS on estimated parasitics and ideal clocks.

2 Cell counts and size
======================

The first synthesis is well below the plan's estimates, because a PE came out
at about 1,900 cells against the 2,900 planned. The counts are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis (flops)
     - Placed, taps aside
   * - ``mxu_strip``
     - 26,000
     - 16,665 (3,887)
     - 20,192
   * - ``mxu_tile`` own cells
     - 9,000
     - 7,168 (2,293)
     - 9,948
   * - Whole tile
     - 113,000
     - 73,828
     - 90,716

ROWS stays at 4, the planned value and the largest allowed, because it comes
nearest the planned size. No logic is added to reach a size. The strip
outline follows from the synthesized area at 48% starting utilization and an
aspect ratio of 1:2.69 (53.46 x 143.64 um), smaller than the planned
56 x 168 um. The top die follows at 277.02 x 207.09 um.

3 Timing
========

The strip's worst path is the FP32 add of ``mxu_fp_accumulate``, a ripple of
24 full adders, and meets 1.25 ns at SS with the derates and uncertainty. The
top met its functional paths with 217 ps to spare, but the layout view failed
by 1,071 ps on ring paths: with ``test_mode`` free, ``clk`` reaches the ring
node through the ring clock mux, and the ring port budgets of 2.0 ns on
``ring_clk`` then meet the one-period crossing bound of 1.25 ns.

.. code-block:: text

   Startpoint: g_row[2].u_pe_west/u_accumulate.align_small[1]$_DFF_P_
   Endpoint:   g_row[2].u_pe_west/u_accumulate.add_total[27]$_DFF_P_
   strip placed: wns +21.6 ps, tns 0 (SS, ideal clocks)

The fix was case analysis on ``test_mode`` in the layout view, so that the
ring logic is timed on ``ring_clk`` alone there, with shift mode timed in its
own scenes later.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed WNS at SS, before
     - After
   * - ``mxu_strip``
     - +21.6 ps
     - +21.6 ps
   * - ``mxu_tile``
     - -1,071 ps (layout view)
     - +217 ps

Hold was not repaired at this stage (-48 ps on ``act_in`` with ideal clocks).

.. image:: r01_strip_place.png
.. image:: r01_tile_place.png
