=================================================
Run r09: timing models derated once by the reader
=================================================

1 What was run
==============

Commit ``50bcde8`` laid out both levels again from an empty build folder,
and ``make signoff`` with ``--record`` ran on that layout at commit
``0d134a5``, whose constraints and flow are those of ``50bcde8``. The
strip's layout is the same file as in run r08, bit for bit, and only its
timing models changed. The top was laid out again on those models.

2 Cause and change
==================

The strip's timing models were written in a session with the strip's
derates, and the top's constraints derated every cell again, strip models
included. The integration notes told the chip the opposite, that a model
holds its corner's derates and must not be derated again. One rule now
serves both levels: a model is written at its corner with no derates
(``SDC_WITHOUT_DERATES`` in the model sessions), and its reader derates it
once with the derates of the corner at which it reads it. The top's
constraints are unchanged and do exactly that for the strips.

The other rule, models kept derated and read with a derate of 1.0, was
tried on the top's constraints in a scratch copy. The sign-off command's
``sdc`` check failed it:

.. code-block:: text

   FAIL  sdc   21 of 23 items passed
     fail derate/func: mxu_strip -early, mxu_strip -late: under 5%
       (depth-based derates need timing.depth_derates)

A waiver of that rule would have been needed, so the first rule was taken.

3 Result
========

.. code-block:: text

   SIGNOFF PASS mxu_strip: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   checks: 12 passed, 0 failed

The record check was not applicable because the run renewed
``runs/signoff.csv`` (``--record``). The release run (r10) was held to it.

The top's figures before (run r08, models derated twice) and after (this
run) are given in the following table. Setup and hold are the worst slack
at SS in ``func`` of paths through the strips' ports, as the top's own
sign-off reads them on the strip models and as flat timing reads them on the
strip netlists (``make strip-edges`` and ``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r08, model
     - r08, flat
     - r09, model
     - r09, flat
   * - Into ``u_strip0`` from the row skew, setup / hold
     - 653.5 / 201.3 ps
     - 653.5 / 203.1 ps
     - 713.1 / 231.9 ps
     - 667.7 / 198.1 ps
   * - Between strips (``act_in`` of strips 1 to 3)
     - 621.1 / 241.4 ps
     - 627.9 / 228.9 ps
     - 663.2 / 274.4 ps
     - 628.0 / 229.2 ps
   * - Weight load from the north band
     - 607.1 / 133.5 ps
     - 607.0 / 134.0 ps
     - 663.0 / 158.8 ps
     - 624.7 / 128.8 ps
   * - Sequencer controls and reset
     - 366.7 / 141.9 ps
     - 369.1 / 148.5 ps
     - 427.1 / 178.1 ps
     - 399.3 / 152.5 ps
   * - Scan inputs and scan enable
     - 353.5 / 77.0 ps
     - 351.3 / 72.6 ps
     - 457.1 / 109.2 ps
     - 426.2 / 73.0 ps
   * - Drain out to the south band
     - 799.8 / 116.7 ps
     - 803.7 / 107.2 ps
     - 826.6 / 92.4 ps
     - 830.7 / 82.2 ps
   * - Scan outputs
     - 317.3 / 260.3 ps
     - 325.4 / 252.9 ps
     - 342.7 / 259.6 ps
     - 348.4 / 252.7 ps

The top's cells by class (``make cell-classes``) moved as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - r08
     - r09
   * - Logic from synthesis
     - 7,269
     - 7,396
   * - Port buffers
     - 439
     - 437
   * - Clock tree
     - 214
     - 187
   * - Placement buffers
     - 2,138
     - 2,365
   * - Design repair
     - 309
     - 457
   * - Setup repair
     - 255
     - 19
   * - Hold buffers
     - 4,492
     - 4,130
   * - Placed cells
     - 15,116
     - 14,991

The top's sign-off figures moved as follows. The strip's are those of run
r08 to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup, hold
     - +96.7 ps, +10.5 ps
     - +80.9 ps, +10.7 ps
   * - Flat setup at SS, flat hold at SS and FF
     - +93.0 ps, +10.5 ps
     - +80.8 ps, +10.7 ps
   * - Flat clock skew at SS, FF
     - 32.7 ps, 19.5 ps
     - 32.6 ps, 23.9 ps
   * - Top sinks against the strips' mean at SS
     - -5.6 to +12.4 ps
     - -12.1 to +9.4 ps
   * - Power, IR drop VDD
     - 46.19 mW, 0.92%
     - 46.25 mW, 0.93%
   * - DRC violations, LVS opens and shorts
     - 0, 0, 0
     - 0, 0, 0

The top's setup slack fell by 16 ps and still meets the target by 81 ps.
Its worst path was not compared between the two layouts.

4 Diagnosis
===========

Before the change the model and flat reads agreed within 13 ps on every
edge. After it, paths out of a strip still agree within 11 ps, but paths
into a strip read up to 45 ps better in setup and in hold on the models at
SS, and up to 19 ps at FF. A cell derate reaches a model's delay
arcs, which are the paths out of the block, but not its setup and hold
checks, which hold the path from each input pin to its first register and
the clock tree to that register. Written without derates, those checks
leave out the derates of both (at SS, 1.11 late and 0.95 early on the input
path, 0.91 early and 1.11 late on the clock tree), and the reader's derates
do not put them back. Written with derates, as before,
they were already right, and the second derate fell only on the delay arcs,
where it cost a few ps.

The difference is optimistic on the side that the top's own sign-off
judges, so the flat check stands for those paths: flat timing across both
levels is part of ``make signoff`` and passes with at least 72 ps of hold and
348 ps of setup on every strip edge at SS, in both modes. The top's layout, repaired against
the optimistic checks, used 362 fewer hold buffers. A trace of the two
final netlists, made by hand for this record and not kept as a script, put
156 of them on paths from the strips' outputs, where the clock-to-output
arcs are no longer derated twice, and 174 on paths between the top's own
registers, whose clock tree came out differently. The same caveat applies to the tile's models in the chip, and the
integration notes say so.

5 Not checked
=============

The top's clock tree is balanced against the strips' clock tree arcs, which
the model writer gives without derates in either rule, so the change did not
move that target. The strip edges were compared in ``func`` and ``shift`` at
SS and FF only.
