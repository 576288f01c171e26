=========================================================
Run r16: respin of release 1.2 with spare cells, bring-up
=========================================================

1 What was run
==============

Both levels were laid out from the RTL of commit ``161889a`` (release 1.2's
RTL) through the project's flow, with the spare-cell step, the hold cell
recovery and the other changes below, on the kit as installed. Each layout
was judged on the flow's stage reports, on ``make spare-check``,
``make hold-classes`` and ``make cell-classes``, on ``--only`` runs of the
sign-off command (every check but coverage, mutants, gate simulation, DRC,
LVS and the project's faults) and on flat timing across the levels. The last
layout is that of commit ``ad35e5b``; its ``--only`` runs renewed
``runs/signoff.csv`` with ``--record``. The whole sign-off of both levels
ran only in the release run r17.

2 Spare cells
=============

The spare step (``flow/spares.tcl``) inserts the groups of
``flow/spare_plan.txt`` after global placement, as section 13 of the
floorplan document gives. The first top layout had no group in the 12 um
north band, because the 40 um grid's points all fell outside it, and its
grid groups came in pairs at the edges of round reaches. The grid was
replaced by a raster of 5 um by two cell rows, and each new group covers
the first uncovered point with a raster step to spare. Grid groups take a
light mix of 12 cells, which brought the top from 408 spares (3.3%) to 324.

.. code-block:: text

   spares: 19 groups (19 at logic, 0 on the grid), 456 spare cells, 152 tie cells
   spares: 17 groups (10 at logic, 7 on the grid), 324 spare cells, 108 tie cells
   share: 456 spares over 22543 placed cells without spares and ties, 2.02% (1.5% to 3%)
   share: 324 spares over 12107 placed cells without spares and ties, 2.68% (1.5% to 3%)
   spare_check: mxu_strip PASS
   spare_check: mxu_tile PASS

The spare flops' clock pins are tied low, so the project's constraint check
on the placed levels failed on 38 and 27 unclocked clock pins, and the
floorplan check on 38 scan flops off the chains. Both checks now pass such
pins and flops where a tie cell drives the clock and the flop carries the
spare prefix, and fail on an undriven spare clock (planted in
``make check-sdc-selftest``) and on a spare flop found on a chain. The
sign-off command's structure, equivalence, crossing and timing checks passed
with the spares in place and no entry for them.

3 Hold cells
============

The first respin layouts had 623 hold cells in each strip and 1,458 at the
top, 3,950 in the tile against the aim of 3,700. On the routed strip of
that layout, paths that had each taken one delay cell held without it:

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack without the cell
     - Cell added at
   * - ``act_in_data[5]`` to ``u_mac.act_out_data[5]``
     - SS, FF
     - +15.4 ps, +24.6 ps
     - global route
   * - ``wgt_load_data[3]`` to ``u_wgt_bank.load_data[3]``
     - FF
     - above +20 ps
     - clock tree
   * - ``u_mac.act_out_data[5]`` to ``act_out_data[5]``
     - FF
     - +28.3 ps (no cell)
     - none
   * - ``drain_data[7]`` to its port
     - FF
     - +21 ps
     - clock tree

The repairs after the tree and on global routes read these paths 20 to
30 ps shorter than the extracted wires do. A lower aim in those repairs
(0 ps in place of 5 ps) changed the count by five cells, so the aim is not
the cause. ``flow/hold_recovery.tcl`` now takes out, after the first
detailed route, each delay cell whose worst hold path less its own delay
keeps 10 ps in every scene, and 20 ps on a path from an input port; the
nets are routed again before the repair on extracted parasitics. This is
also the trace of the one delay cell that the strip's activation and weight
load inputs took in release 1.2 (run r12): the estimates needed it, the
routed wires do not.

With a single 10 ps margin, flat timing failed hold at FF on four of the
top's ``act_data`` inputs by up to 0.7 ps, since flat timing reads a port
path from another reference register and gave those paths 7 ps less than
the top alone. The 20 ps margin on port paths followed.

.. code-block:: text

   hold recovery: 343 hold cells taken out, 249 kept, 336 nets to route again    (strip)
   [INFO RSZ-0032] Inserted 157 hold buffers.
   hold recovery: 595 hold cells taken out, 960 kept, 503 nets to route again    (top)
   [INFO RSZ-0032] Inserted 404 hold buffers.

After the recovery a clock gate in ``g_row[3].u_pe_west`` that drives three
leaf buffers showed 61.3 ps of slew at SS in the flow's report (sign-off
read it under 60 ps). A gate with three or more leaf buffers now takes
ICGx3, 32 of them in each strip.

4 Clocks
========

Every SRAM read path keeps more than 790 ps of setup slack at SS at both
levels, so no read path gains from an earlier SRAM clock, and none was
scheduled. Two ways to an earlier clock were tried in the strip for the
SRAM input hold cells alone: taking out the buffer between an SRAM's clock
gate and its pin left the pin at 160 ps of slew, and moving the gate up one
level of the tree would put the pin about 45 ps ahead of the registers'
mean. SRAM clock drivers are now left out of the skew trim.

The top's own sinks were balanced as before. Against the strips' mean
arrival they span -15.1 to +9.8 ps at SS and -3.9 to +10.0 ps at FF in the
final stage report (release 1.2: -29.2 to +0.1 and -22.2 to -2.6 ps), and
the flat skew at SS fell from 52.8 ps to 36.1 ps.

The top's scan chain 1 now ends on ``u_ring_node.request_data[7]``, which
the stitching step puts last whatever placement does.

5 Before and after
==================

The figures below are release 1.2's (run r15) and this run's last layout.
Sign-off figures come from the ``--only`` runs, the rest from the project's
checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - r16
   * - Setup at SS, strip, top, flat
     - +95.6, +128.0, +95.6 ps
     - +99.0, +117.5, +99.0 ps
   * - Hold, strip, top, flat
     - +5.1, +9.1, +5.1 ps
     - +2.5, +9.3, +2.5 ps
   * - Flat clock skew at SS, FF
     - 52.8, 31.7 ps
     - 36.1, 25.0 ps
   * - Hold cells, strip, top, tile
     - 572, 1,333, 3,621
     - 279, 1,365, 2,481
   * - Placed cells, strip, top, tile
     - 22,234, 12,232, 101,168
     - 23,151, 12,539, 105,143
   * - Spares and tie cells, strip, top
     - none
     - 456 and 152, 324 and 108
   * - Power at TT on the bench workload, strip and tile
     - 8.220, 45.118 mW
     - 8.177 mW, 44.82 mW as the top's own 12.116 mW and four strips
   * - IR drop, strip, top, both (VDD)
     - 0.26%, 0.97%, 1.20%
     - 0.32%, 0.84%, 1.15%

The top's IR run in an ``--only`` run does not load the strips, whose
whole runs it needs, so ``make ir-summary`` failed on the strip currents
here (the top's drop above counts its own cells alone); the release run
loads them.

6 Not checked here
==================

Coverage, mutants, gate simulation, DRC and LVS ran only in the release
run. The tile power with the strips loaded comes from the release run.

The pictures ``r16_strip_spares.png`` and ``r16_tile_spares.png`` show each
level's final layout with its spare and tie cells marked and the other
standard cells left out.
