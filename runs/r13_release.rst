=======================================
Run r13: release 1.1 from a clean clone
=======================================

1 What was run
==============

Release 1.1 is commit ``69dc733``: ``make release`` from a fresh clone with
an empty build folder, on the kit as installed. It rebuilt both levels from
synthesis to GDS, ran the sign-off command on each with ``--release``, where
nothing may be open, then the project's own checks and their faults, and
``make handoff``. The hand-off files are listed with their sizes and SHA-256
in ``r13_release_files.rst``, which ``make handoff-record`` wrote from the
hand-off folder of this run. Release 1.0 is commit ``f13a903`` (run r10).

2 Result
========

.. code-block:: text

   SIGNOFF PASS mxu_strip: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults                          (--release)
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults                                  (--release)
   flat_timing: SS func   setup WNS 95.6 ps  hold WNS 6.7 ps  skew 52.9 ps
   flat_timing: FF func   setup WNS 368.8 ps hold WNS 5.1 ps  skew 31.8 ps
   check_clock_layers: 7867 shapes on 253 trunk nets, 0 off M5-M6
   check_clock_layers: 3392 shapes on 68 trunk nets, 0 off M6-M7
   check_vt_util: tile SLVT 5224 of 101047 logic cells, 5.2% (at most 35%)
   check_vt_util: keep-out on M1-M7: 0 cells, wires or pins inside
   both  VDD  1.180 %  (at most 3.0)    both  VSS  1.198 %
   14 planted faults, each found by its check
   handoff_record: 33 files of commit 69dc733
   checks: 16 passed, 0 failed   (64 minutes)

The record check held every figure to ``runs/signoff.csv`` as run r12 wrote
it. The layout is that of run r12: the final DEF and GDS of both levels are
the same files.

3 Release 1.0 against release 1.1
=================================

The hold buffers of each level are counted by ``make hold-classes`` on the
final database. The classes of release 1.0 come from the same script run on
the layout of run r10. The counts are given in the following table.

.. list-table::
   :header-rows: 1

   * - Level and class
     - Release 1.0
     - Release 1.1
   * - Strip, scan inputs
     - 1,480
     - 65
   * - Strip, registers fed from its input ports
     - 715
     - 97
   * - Strip, SRAM inputs
     - 334
     - 137
   * - Strip, other registers, logic and output ports
     - 623
     - 273
   * - Strip, all
     - 3,152
     - 572
   * - Top, registers of ``u_act_load`` and ``u_wgt_dist`` and the logic
       before them (port registers and their load gates, mostly)
     - 1,633
     - 515
   * - Top, SRAM inputs
     - 1,107
     - 516
   * - Top, ``u_drain_collect``
     - 498
     - 191
   * - Top, scan inputs
     - 618
     - 10
   * - Top, other
     - 274
     - 98
   * - Top, all
     - 4,130
     - 1,330
   * - Tile, 4 strips and the top
     - 16,738
     - 3,618

The cells by class (``make cell-classes``) are given in the following table.

.. list-table::
   :header-rows: 1

   * - Class
     - Strip 1.0
     - Strip 1.1
     - Top 1.0
     - Top 1.1
   * - Logic from synthesis
     - 16,391
     - 16,245
     - 7,396
     - 7,349
   * - Port buffers
     - 267
     - 267
     - 437
     - 437
   * - Clock tree
     - 486
     - 486
     - 187
     - 197
   * - Placement buffers
     - 3,040
     - 3,314
     - 2,365
     - 2,091
   * - Design repair
     - 52
     - 172
     - 457
     - 615
   * - Setup repair
     - 1,742
     - 1,178
     - 19
     - 92
   * - Hold buffers
     - 3,152
     - 572
     - 4,130
     - 1,330
   * - Placed cells
     - 25,130
     - 22,234
     - 14,991
     - 12,111

The tile holds 101,047 placed cells against 115,511.

The power is the sign-off command's, at TT with the activity of the bench's
``workload`` run, the same for both releases. The tile's figure is the top's
own power plus four strips, and includes the specification's SRAM estimates.

.. list-table::
   :header-rows: 1

   * - Power
     - Release 1.0
     - Release 1.1
     - Change
   * - Internal
     - 18.40 mW
     - 17.44 mW
     - -5.2%
   * - Switching
     - 6.58 mW
     - 6.41 mW
     - -2.6%
   * - Leakage
     - 2.364 mW
     - 2.357 mW
     - -0.3%
   * - Tile, SRAM estimates included
     - 46.25 mW
     - 45.11 mW
     - -2.5%

Timing is given in the following table, setup at SS and hold over SS and
FF, in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Strip setup, hold
     - +83.3 ps, +10.8 ps
     - +95.6 ps, +5.1 ps
   * - Top setup, hold
     - +80.9 ps, +10.7 ps
     - +133.2 ps, +9.1 ps
   * - Flat setup, hold
     - +80.8 ps, +10.7 ps
     - +95.6 ps, +5.1 ps
   * - Flat clock skew at SS, FF
     - 32.6 ps, 23.9 ps
     - 52.9 ps, 31.8 ps
   * - SLVT share of the tile
     - 4.4%
     - 5.2%

The strip edges are timed on the strip models and flat (``make
strip-edges`` beside ``make flat-timing``). The worst slack of each edge in
``func``, setup / hold, is given in the following table for release 1.1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Flat at SS
     - Model at SS
     - Flat at FF
     - Model at FF
   * - ``act_in`` of ``u_strip0``
     - 828.8 / 43.4 ps
     - 859.6 / 66.7 ps
     - 1025.8 / 15.7 ps
     - 1039.8 / 23.9 ps
   * - ``act_in`` of the other strips
     - 711.4 / 129.6 ps
     - 735.1 / 166.7 ps
     - 964.0 / 67.2 ps
     - 976.4 / 81.3 ps
   * - ``wgt_load``
     - 674.7 / 68.8 ps
     - 707.7 / 94.0 ps
     - 945.8 / 36.6 ps
     - 960.4 / 45.2 ps
   * - ``seq_*``, ``rst_n``
     - 316.1 / 65.8 ps
     - 342.1 / 93.6 ps
     - 756.4 / 34.0 ps
     - 767.0 / 43.6 ps
   * - ``scan_in``
     - 297.4 / 71.0 ps
     - 343.7 / 98.1 ps
     - 626.6 / 43.8 ps
     - 646.1 / 53.0 ps
   * - ``drain``
     - 789.7 / 77.9 ps
     - 785.1 / 86.7 ps
     - 1002.5 / 46.0 ps
     - 1001.2 / 50.7 ps
   * - ``scan_out``
     - 367.7 / 272.9 ps
     - 346.0 / 288.2 ps
     - 659.7 / 144.6 ps
     - 650.9 / 152.3 ps

The models read up to 46 ps optimistic at SS, as in run r09, because their
check arcs carry no derate. The strip's ``act_in`` pins now take their hold
from the sending side: flat hold at ``u_strip0``'s inputs fell from 93.7 ps
to 15.7 ps at FF, which the top's sign-off and flat timing both pass.

The layout pictures are ``r12_strip_final.png`` and ``r12_tile_final.png``.

4 Not checked
=============

The DRC deck ran on the windows that the sign-off command draws (36 of 90
in the strip, 118 of 588 at the top). The kit has no LVS deck, so LVS traced
metal and vias to the cells' pins and extracted no device. The SRAMs are
black boxes in DRC and LVS, and their timing and power rest on typical-only
views and the specification's estimates. The top's IR drop rests on the
assumed bump array of ``signoff/mxu_tile.bumps.toml``. TT timing was run by
the sign-off command but is not tabled here.
