==========================================================
Run r08: clean-clone sign-off on the kit as installed
==========================================================

1 What was run
==============

Commit ``12f44ab``: ``make signoff`` from a fresh clone with an empty build
folder, on a new machine whose ASAP7 kit is the installed one, with no file
of it rebuilt or replaced. The commit differs from run r07 only in the
limits files, which now hold the outline frozen with the RTL as a goal on
``die_area_um2`` (at most 7,680 um2 for the strip and 57,369 um2 for the
tile). Every stage ran: synthesis, layout and views of the strip, its
sign-off, layout of the top, its sign-off and the project's own checks.

Runs r06 and r07 had read a rebuilt copy of the kit's SLVT cell GDS in DRC
and LVS. This run reads the kit's own file, so it settles whether those
verdicts hold.

2 Result
========

Both levels pass, and the project's own checks pass.

.. code-block:: text

   SIGNOFF PASS mxu_strip: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   checks: 9 passed, 0 failed   (make signoff: both sign-offs and 7 own checks)

The DRC and LVS lines of each level are given below.

.. code-block:: text

   mxu_strip
   PASS  lvs    7 of 7 items passed    0 shorts, 0 of 26009 nets open,
                0 of 272 ports lack their label
   PASS  drc    3 of 3 items passed    ran 258 rules, 0 violations;
                12843 markers in 12 rules that stock blocks break too
                (36 of the die's 90 windows)
   mxu_tile
   PASS  lvs    7 of 7 items passed    0 shorts, 0 of 16532 nets open,
                0 of 510 ports lack their label
   PASS  drc    3 of 3 items passed    ran 258 rules, 0 violations;
                59930 markers in 16 rules that stock blocks break too
                (118 of the die's 588 windows)
   PASS  goals  die_area_um2 7679 (at most 7680), 57368 (at most 57369)

Every figure that the record check holds equals that of run r06 exactly,
which the check confirmed (``record``, 17 and 18 items). The build repeats
exactly at a fixed thread count: the strip's final DEF and GDS are the same
files as those that the build of run r09, at commit ``50bcde8``, wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 strip
     - r08 strip
     - r06 tile
     - r08 tile
   * - Setup slack
     - +83.3 ps
     - +83.3 ps
     - +96.7 ps
     - +96.7 ps
   * - Hold slack
     - +10.8 ps
     - +10.8 ps
     - +10.5 ps
     - +10.5 ps
   * - Placed cells
     - 25,130
     - 25,130
     - 15,116
     - 15,116
   * - Power
     - 8.44 mW
     - 8.44 mW
     - 46.19 mW
     - 46.19 mW
   * - IR drop VDD, VSS
     - 0.26%, 0.23%
     - 0.26%, 0.23%
     - 0.92%, 0.75%
     - 0.92%, 0.75%
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - Mutants caught
     - 90.0%
     - 90.0%
     - 96.7%
     - 96.7%

The picture ``r08_tile_final.png`` shows the top of this run, which is the
layout of run r06, and ``r06_strip_final.png`` shows its strip. Flat timing
across the levels read 32.7 ps of clock skew at SS, as in run r06.

3 Not checked
=============

The DRC deck runs on a sample of windows (36 of 90 in the strip, 118 of
588 at the top), and another seed would draw others. The kit has no LVS
deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts
no device. The SRAMs are black boxes in both.
