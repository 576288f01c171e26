=======================================
Run r15: release 1.2 from a clean clone
=======================================

1 What was run
==============

Release 1.2 is commit ``f2fbab1``. Its release run was ``make release``
from a fresh clone of commit ``8efcabb`` with an empty build folder, on the
kit as installed; ``f2fbab1`` differs from it only in the design review's
wording and in one line of the hand-off manifest's text (section 3). It rebuilt release 1.1 from
a clone of commit ``69dc733`` with that commit's Makefile and checked the
base against run r13's record, checked the committed patch against the two
syntheses, built the strip from its RTL and checked it against the same
record, applied the ECO to the base's routed top, ran the sign-off command
on each level with ``--release``, where nothing may be open, then the
project's own checks and their faults, and ``make handoff``. The hand-off
files are listed with their sizes and SHA-256 in ``r15_release_files.rst``,
which ``make handoff-record`` wrote from the hand-off folder of this run.
Release 1.1 is commit ``69dc733`` (run r13) and release 1.0 commit
``f13a903`` (run r10).

2 The change
============

``NONFINITE`` at ring address ``0x14`` holds two sticky flags, bit 0 for a
NaN and bit 1 for an infinity in any FP32 word of a transferred result
beat. A write of one clears a flag, a set in the same ``clk`` cycle wins,
the core reset clears both and the ring reset leaves them. ``REVISION``
reads ``0x02``. The RTL adds the word decode to ``mxu_result_out`` and the
flags and a third request index bit to ``mxu_ring_node`` (commit
``161889a``). Run r14 tells how the ECO was brought up.

3 Result
========

.. code-block:: text

   base_check: mxu_strip/mxu_strip.gds matches
   base_check: mxu_strip/mxu_strip.v matches
   base_check: mxu_strip/mxu_strip.spef matches
   base_check: mxu_tile/mxu_tile.gds matches
   base_check: all 4 files match runs/r13_release_files.rst     (337 s, base built)
   fault base record: caught
   fault patch: caught
   SIGNOFF PASS mxu_strip: 29 passed; not applicable: lock, antenna, rebuilt,
   levels, faults                                            (--release)
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: lock, antenna, rebuilt,
   faults                                                    (--release)
   PASS  frozen  7 of 7 items passed  (top: 64 placement and 4 clock tree
                                       changes allowed by frozen.except)
   PASS  frozen  3 of 3 items passed  (strip)
   PASS  record  18 of 18 items passed (top)
   flat_timing: SS func   setup WNS 95.6 ps  hold WNS 6.7 ps  skew 52.8 ps
   flat_timing: FF func   setup WNS 368.1 ps hold WNS 5.1 ps  skew 31.7 ps
   check_clock_layers: 7867 shapes on 253 trunk nets, 0 off M5-M6
   check_clock_layers: 3392 shapes on 68 trunk nets, 0 off M6-M7
   check_vt_util: tile SLVT 5225 of 101168 logic cells, 5.2% (at most 35%)
   both  VDD  1.180 %  (at most 3.0)    both  VSS  1.198 %
   14 planted faults of the own checks, each found by its check
   checks: 19 passed, 2 failed   (about 113 minutes)
   failed: handoff, handoff-record-selftest
   (at f2fbab1, same build folder) checks: 3 passed, 0 failed
   handoff_record: 33 files of commit f2fbab1

The base came out byte for byte as release 1.1 recorded it. The layout of
both levels is that of run r14: the final DEF and GDS of the top are the
same files, and the strip's equal release 1.1's. The record check held
every figure to ``runs/signoff.csv`` as run r14 wrote it.

``make handoff`` failed in this run. The hand-off manifest prints each
file's maker in single quotes, and the text for the top's scan chains,
"release 1.1's order", ended the quote, so the shell stopped on a syntax
error, and the record's self-test, which reads that folder, failed with
it. Commit ``f2fbab1`` changes the text, and ``make handoff``,
``make handoff-sdc-check-selftest`` and ``make handoff-record-selftest``
then passed in the same build folder, with the sign-off's release flag.
The whole release run was not repeated at ``f2fbab1``. Its 16 strip files
in ``r15_release_files.rst`` equal release 1.1's in run r13 byte for byte;
of the top's 17, the GDS, netlist, SPEF, the three timing models, the scan
chains and the ring register map changed, and the LEF, pin order and
constraints did not.

4 Release 1.1 against release 1.2
=================================

The figures below set release 1.1 (run r13) beside this run. Setup is at
SS, hold the worst over SS and FF in both modes, and power at TT with the
activity of the bench's ``workload`` run, the top's own power plus four
strips, with the specification's SRAM estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, strip, top, flat
     - +95.6, +133.2, +95.6 ps
     - +95.6, +128.0, +95.6 ps
   * - Hold, strip, top, flat
     - +5.1, +9.1, +5.1 ps
     - +5.1, +9.1, +5.1 ps
   * - Flat clock skew at SS and FF
     - 52.9, 31.8 ps
     - 52.8, 31.7 ps
   * - Hold buffers in the tile (strip, top)
     - 3,618 (572, 1,330)
     - 3,621 (572, 1,333)
   * - Placed cells, top and tile
     - 12,111 and 101,047
     - 12,232 and 101,168
   * - Tile power
     - 45.11 mW
     - 45.12 mW (+0.02%)
   * - Internal, switching, leakage power of the tile
     - 17.44, 6.41, 2.357 mW
     - 17.45, 6.41, 2.357 mW
   * - Static IR drop, strip, top, in all
     - 0.26%, 0.97%, 1.20%
     - 0.26%, 0.97%, 1.20%

The ECO's figures are those of run r14, since the layout is the same. The
cells added are counted by class in the ECO stage's report
(``reports/eco_added.rpt``), and the sign-off command's ``frozen`` check
gives the others.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added: patch logic, scan flops, repeaters, design repair, hold
     - 146, 4, 9, 23, 3: 185 in all (at most 300)
   * - Cells removed
     - 64
   * - Cells resized, cells moved
     - 0, 0
   * - Nets rerouted
     - 530

The cells removed are the 62 gates that the patch replaces and two base
buffers of the replaced cones (``rebuffer1997``, ``rebuffer2003``), all
named in the top's ``[frozen]`` table: ``_09253_``, ``_09255_``,
``_09256_``, ``_09261_``, ``_09262_``, ``_09282_``, ``_09283_``,
``_09285_`` to ``_09287_``, ``_09314_``, ``_09316_`` to ``_09326_``,
``_09328_``, ``_09329_``, ``_09331_``, ``_09332_``, ``_09334_``,
``_09335_``, ``_09337_``, ``_09338_``, ``_09340_``, ``_09341_``,
``_09343_``, ``_09344_``, ``_09489_`` to ``_09491_``, ``_09493_`` to
``_09501_``, ``_09563_``, ``_09564_``, ``_09566_`` to ``_09568_``,
``_09576_`` to ``_09583_``, ``_13249_``, ``_13250_`` and ``_13407_``.

The picture shows the top with the ECO's cells as marks and no other
standard cell drawn: the ring node's patch in the north-west, the word
decode by the result stream in the south, and the repeaters along the
south and west bands.

.. image:: r14_tile_eco.png

5 Not checked
=============

- The release clone lay where the sign-off command finds no locked limits
  to compare with, so its ``lock`` check was not applicable. The limits
  files are unchanged, and the lock check passed in run r14.
- The strip's ``[frozen]`` start is release 1.1's final DEF as OpenROAD
  writes it back, since the sign-off command refuses a start equal byte
  for byte to the final layout (run r14, section 3.3).
- The patch was found by comparing functions of the synthesized
  netlists, and the sign-off equivalence check proves the result.
- What was left open in release 1.1 stays open (README): SRAM estimates,
  the assumed bump array, sampled DRC windows and no LVS deck, the model
  check arcs, and the others listed there.
