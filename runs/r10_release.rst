=======================================
Run r10: release 1.0 from a clean clone
=======================================

1 What was run
==============

Release 1.0 is commit ``f13a903``: ``make release`` from a fresh clone
with an empty build folder, on the kit as installed. It rebuilt both levels
to GDS, ran the sign-off command on each with ``--release``, where nothing
may be open, then the project's own checks and their faults, and
``make handoff``. The hand-off files are listed with their sizes and SHA-256
in ``r10_release_files.rst``, which ``make handoff-record`` wrote from the
hand-off folder of this run.

2 Result
========

.. code-block:: text

   SIGNOFF PASS mxu_strip: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults                          (--release)
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults                                  (--release)
   flat_timing: SS func   setup WNS 80.8 ps  hold WNS 25.6 ps  skew 32.6 ps
   flat_timing: FF func   setup WNS 356.6 ps hold WNS 10.7 ps  skew 23.9 ps
   check_clock_layers: 7752 shapes on 253 trunk nets, 0 off M5-M6
   check_clock_layers: 3197 shapes on 65 trunk nets, 0 off M6-M7
   check_vt_util: tile SLVT 5034 of 115511 logic cells, 4.4% (at most 35%)
   check_vt_util: keep-out on M1-M7: 0 cells, wires or pins inside
   both  VDD  1.188 %  (at most 3.0)    both  VSS  1.016 %
   11 own checks each failed on its deliberate fault
   handoff_record: 33 files of commit f13a903
   checks: 15 passed, 0 failed   (75 minutes)

The record check held every figure to ``runs/signoff.csv`` as run r09 wrote
it, and the lock check found the project's limits files equal to the
specification's. The layout is that of run r09: the final DEF and GDS of
both levels are the same files, so the pictures ``r09_strip_final.png`` and
``r09_tile_final.png`` show the release.

The main figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip
     - Tile
   * - Setup, hold
     - +83.3 ps, +10.8 ps
     - +80.9 ps, +10.7 ps
   * - Flat setup and hold across the levels
     -
     - +80.8 ps, +10.7 ps
   * - Flat clock skew at SS, FF
     -
     - 32.6 ps, 23.9 ps
   * - Placed cells
     - 25,130
     - 14,991 own, 115,511 in all
   * - Power, IR drop VDD and VSS
     - 8.44 mW, 0.26% and 0.23%
     - 46.25 mW, 0.93% and 0.79%
   * - SLVT share
     - 4.9%
     - 0.7% own, 4.4% in all
   * - DRC violations, LVS opens and shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Mutants caught
     - 90.0%
     - 96.7%

3 Not checked
=============

The DRC deck ran on the windows that the sign-off command draws (36 of 90
in the strip, 118 of 588 at the top). The kit has no LVS deck, so LVS traced
metal and vias to the cells' pins and extracted no device. The SRAMs are
black boxes in DRC and LVS, and their timing and power rest on typical-only
views and the specification's estimates. The top's IR drop rests on the
assumed bump array of ``signoff/mxu_tile.bumps.toml``.
