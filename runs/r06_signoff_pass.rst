======================================
Run r06: sign-off pass at both levels
======================================

1 What was run
==============

Commit ``1f7364f``: both levels rebuilt to GDS by make, then ``signoff run``
in full on the strip and on the tile, each with ``--record``, and the
project's own checks of ``make signoff``: clock layers, flat timing, Vt and
floorplan, IR per rail, scan shift and the four-state simulation of the
final netlists. The strip's run is that of commit ``9e7e841``; the strip's
layout, views and GDS are the same files at both commits.

2 Changes since run r05
=======================

Three changes of the flow and configuration decided this run. Keeping every
port net from repair kept ``test_mode``, which gets no port buffer under the
layout view's case analysis, at 265 ps of slew into the four strips, so only
a net that joins a port to its own buffer is now kept. GDS files are written
without time stamps, so a block's sign-off stays tied to the GDS that the
top merges. The top grid is fed at bump points: with one point a bump the IR
check read 2.28% on VDD against the top's 2.0% share, and with each bump fed
along its strap under its 16 um pad it reads 0.92%.

3 Result
========

.. code-block:: text

   SIGNOFF PASS mxu_strip: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   checks: 7 passed, 0 failed   (own checks of make signoff)

The sign-off figures of both levels are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip
     - Tile
   * - Setup slack, worst mode and corner
     - +83.3 ps
     - +96.7 ps
   * - Hold slack, worst mode and corner
     - +10.8 ps
     - +10.5 ps
   * - Clock skew, clock pin slew
     - 26.8 ps, 26.6 ps
     - 11.9 ps, 26.4 ps
   * - Port skew
     - 11.5 ps
     - 5.9 ps
   * - Placed cells
     - 25,130
     - 15,116 own, 115,636 in all
   * - Utilization
     - 57.7% (48.2% at the floorplan)
     - 63.9%
   * - Die, core
     - 7,679 um2, 7,258 um2
     - 57,368 um2, 56,327 um2
   * - Power (workload run)
     - 8.44 mW
     - 46.2 mW, strips included
   * - IR drop, VDD and VSS
     - 0.26%, 0.23% (share 1.0%)
     - 0.92%, 0.75% (share 2.0%)

The worst paths at SS and FF in functional mode are listed below. The
strip's setup path runs from its ``seq_start`` port budget, and the top's
from ``res_ready``, which drives the result output enable directly. The
hold paths are scan shift paths between neighbouring flops.

.. code-block:: text

   strip SS setup +83.3 ps  seq_start (input) -> u_wgt_bank.last_block[2]
   strip SS hold  +25.6 ps  g_row[1].u_pe_west/u_accumulate.normal_exponent[7]
                            -> .../u_accumulate.add_exponent[4]
   strip FF setup +349.7 ps seq_start (input) -> u_wgt_bank.last_block[2]
   strip FF hold  +10.8 ps  g_row[2].u_pe_east/u_accumulate.compare_small[15]
                            -> .../u_accumulate.compare_small[21]
   tile  SS setup +96.7 ps  res_ready (input) -> u_result_out.res_data[14]
   tile  SS hold  +28.0 ps  u_wgt_dist.port_data[31] -> u_wgt_dist.port_data[30]
   tile  FF setup +366.5 ps res_ready (input) -> u_result_out.res_data[5]
   tile  FF hold  +10.5 ps  u_wgt_dist.port_data[31] -> u_wgt_dist.port_data[30]

Flat timing across the hierarchy gave setup +93.0 ps and hold +25.6 ps at
SS, setup +366.0 ps and hold +10.5 ps at FF, in functional mode, with a skew
of 32.7 ps at SS and 19.5 ps at FF over 17,739 clock pins against the
100 ps target. The clock-layer check found no segment off its trunk layers
at either level. SLVT cells are 4.4% of the whole tile.

4 Not run or estimated
======================

SRAM timing and power rest on the typical-only macro views, so every figure
that touches an SRAM is an estimate, as is the specification's macro power
that sign-off adds. The DRC deck ran on 36 of the strip's 90 windows and
118 of the tile's 588, as the command does for dies of these sizes, and the
kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells'
pins. The top's IR drop is measured from the assumed bump array, not from a
package model.

``make signoff`` was then run again from an empty build folder at commit
``09c4c95``, whose RTL, constraints and flow are those of ``1f7364f``. Both
levels rebuilt and passed, now with the ``record`` check comparing every
main figure with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mxu_strip: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   checks: 9 passed, 0 failed

.. image:: r06_strip_final.png
.. image:: r06_tile_final.png
