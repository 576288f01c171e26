==============================================================
Run r07: sign-off with the ring and reset cases and IR balance
==============================================================

1 What was run
==============

Commit ``9fd5438``: ``make signoff`` on the databases of the empty-folder
rebuild of commit ``09c4c95``, whose RTL, constraints and flow are unchanged
since run r06. Every layout stage was current by the content of its inputs,
so no stage ran again, and the layout is that of run r06 (pictures
``r06_strip_final.png`` and ``r06_tile_final.png``). The sign-off command ran
in full on both levels, with the figures held to ``runs/signoff.csv``, and
then the project's own checks.

2 Changes since run r06
=======================

Four cases of a second review of the plan were worked through the design,
and each was already handled by it. A short core reset after an odd number of
ring accesses cannot replay a request, because each side's up flag holds the
reset until the other side has cleared. The ring frames packets by idle
cycles and opens its input after a reset only behind an idle cycle. A
response leaves in its own request's cycles, so it never meets through
traffic. The sign-off command's top-level IR analysis already loads each
strip instance with the strip's own run power.

The bench gained the run ``short_reset`` and new cases in ``ring_reset`` and
``ring_map``, which the sign-off command runs on the RTL and on both
netlists. The IR summary now checks the current that the top's analysis
draws through each strip's M6 pins against the strip's power, and the top's
power against its own plus the four strips'.

3 Result
========

.. code-block:: text

   PASS  bench        16 of 16 items passed        (mxu_tile, 12 runs)
   PASS  gatesim      24 of 24 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mxu_strip: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   checks: 9 passed, 0 failed

The lines below are from the IR summary of ``make signoff``.

.. code-block:: text

   instance   rail     at M6 pins mA  expected mA  verdict
   u_strip0   VDD              12.06        12.05  pass
   u_strip3   VDD              12.06        12.05  pass
   u_strip1   VSS              12.12        12.03  pass
   top power 46.19 mW = own 12.42 + 4 x 8.44 mW of mxu_strip (difference -0.00 mW)  pass

Every sign-off figure equals that of run r06, as the record check shows. The
main figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip
     - Tile
   * - Setup, hold
     - +83.3 ps, +10.8 ps
     - +96.7 ps, +10.5 ps
   * - Power, IR drop VDD
     - 8.44 mW, 0.26%
     - 46.19 mW, 0.92%
   * - Flat skew at SS, FF
     - 32.7 ps, 19.5 ps
     -
   * - Mutants caught
     - 90.0%
     - 96.7%

4 Not checked
=============

DRC and LVS again read the rebuilt SLVT cell GDS described in the README. The
power and IR figures rest on typical-only SRAM views and the specification's
macro estimates, so they are estimates.
